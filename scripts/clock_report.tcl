# ==============================================================================
# clock_report.tcl : insertion delay and skew by register group
# ==============================================================================

source flow/setup.tcl

set reports    $::env(FLOW_REPORTS)
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_libraries
read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl
set ::clock_tree_built 1

if {$parasitics eq "routed"} {
    set spef $reports/clock_report.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}

# ==============================================================================
# Measures
# ==============================================================================

# Latency of a clock pin, midway between its early and late arrival, in ns. Every tree here is non-inverting. A
# falling-edge register reports its arrival from the falling edge, which is taken back to the rising one.
proc latency {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} { return "" }
    set value [expr {($late + $early) / 2.0}]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
        set half [expr {[get_property $clocks period] / 2.0}]
        if {$value > $half} { set value [expr {$value - $half}] }
    }
    return $value
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[string match RM_* [get_property [get_property $pin instance] ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
    return $names
}

proc clock_pin_of {instance} {
    foreach name {CLK GATE_N GATE} {
        set pin [get_pins -quiet [get_full_name $instance]/$name]
        if {[llength $pin]} { return $pin }
    }
    return ""
}

# Register instances that a port's data reaches first, or that drive an output port. Clock gates are no sinks.
proc port_registers {patterns} {
    set registers {}
    foreach pin [register_clock_pins] { dict set registers [get_full_name [get_property $pin instance]] 1 }
    set found {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            foreach pin [get_fanout -from $port -endpoints_only] {
                if {[get_property $pin is_port]} continue
                dict set found [get_full_name [get_property $pin instance]] 1
            }
        } else {
            foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
                dict set found [get_full_name $cell] 1
            }
        }
    }
    set pins {}
    foreach name [dict keys $found] {
        if {![dict exists $registers $name]} continue
        set pin [clock_pin_of [get_cells $name]]
        if {$pin ne ""} { lappend pins $pin }
    }
    return $pins
}

proc summary {pins} {
    set values {}
    foreach pin $pins {
        set value [latency $pin]
        if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} { return {0 0 0 0} }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc row {channel group pins mean target} {
    lassign [summary $pins] count low average high
    if {!$count} {
        puts $channel [format "%-26s %6d %8s %8s %8s %9s %9s  %s" $group 0 - - - - - $target]
        return
    }
    puts $channel [format "%-26s %6d %8.3f %8.3f %8.3f %+9.3f %+9.3f  %s" $group $count $low $average $high \
        [expr {$low - $mean}] [expr {$high - $mean}] $target]
}

proc heading {channel title {columns 1}} {
    puts $channel ""
    puts $channel "---- $title [string repeat - [expr {72 - [string length $title]}]]"
    if {$columns} {
        puts $channel [format "%-26s %6s %8s %8s %8s %9s %9s  %s" group count min_ns mean_ns max_ns low_off high_off target]
    }
}

proc load_mode {mode} {
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::spef]} {
        read_spef $::spef
    } else {
        estimate_parasitics -placement
    }
}

set report [open $reports/clock_report.txt w]
puts $report "Clock insertion delay at the slow corner, midway between early and late arrival, in ns"

# ==============================================================================
# Functional mode
# ==============================================================================

load_mode func

set clk_pins {}
foreach pin [register_clock_pins] {
    if {[clock_names $pin] eq "clk"} { lappend clk_pins $pin }
}
lassign [summary $clk_pins] count low clk_mean high

heading $report "clk, func"
row $report "all registers"     $clk_pins                                          $clk_mean "mean under 2.3"
row $report "ME port registers" [port_registers {me_*}]                            $clk_mean "max under 1.85, within 0.5 of mean"
row $report "output port registers" [port_registers {out_*}]                       $clk_mean "within 0.5 of mean"

# ---- SRAM clock pins ---------------------------------------------------------
# Each macro's clock pins against the registers that capture its read data or drive its inputs.
heading $report "SRAM clock pins, func" 0
puts $report [format "%-44s %8s %8s %8s  %s" pin pin_ns regs_ns lead_ns target]
set leads {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_*"] {
    set neighbours {}
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        foreach end [get_fanout -from $pin -endpoints_only] {
            if {[get_property $end is_port]} continue
            lappend neighbours [get_full_name [get_property $end instance]]
        }
    }
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[string match *CLK [get_name $pin]]} continue
        foreach cell [get_fanin -to $pin -startpoints_only -only_cells] { lappend neighbours [get_full_name $cell] }
    }
    set neighbour_pins {}
    foreach name [lsort -unique $neighbours] {
        set cell [get_cells $name]
        if {[string match RM_* [get_property $cell ref_name]]} continue
        set pin [clock_pin_of $cell]
        if {$pin ne ""} { lappend neighbour_pins $pin }
    }
    lassign [summary $neighbour_pins] count low around high
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![string match *CLK [get_name $pin]]} continue
        set value [latency $pin]
        if {$value eq ""} continue
        set lead [expr {$around - $value}]
        lappend leads $lead
        puts $report [format "%-44s %8.3f %8.3f %8.3f  %s" [get_full_name $pin] $value $around $lead "0.3 to 0.5 ahead"]
    }
}
if {[llength $leads]} {
    puts $report [format "lead over all SRAM clock pins: %.3f to %.3f ns" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# ---- APB and TAP in functional mode ----------------------------------------
foreach {clock patterns} {pclk {apb_*} tck {jtag_*}} {
    set pins {}
    foreach pin [register_clock_pins] {
        if {[clock_names $pin] eq $clock} { lappend pins $pin }
    }
    lassign [summary $pins] count low mean high
    heading $report "$clock, func"
    row $report "all registers"  $pins                       $mean "-"
    row $report "port registers" [port_registers $patterns]  $mean "within 0.5 of mean"
}

# ==============================================================================
# Scan shift
# ==============================================================================

load_mode scan_shift

set tck_pins {}
set tap_pins {}
foreach pin [register_clock_pins] {
    if {[clock_names $pin] ne "tck"} continue
    lappend tck_pins $pin
    if {[string match u_jtag_tap.* [get_full_name [get_property $pin instance]]]} { lappend tap_pins $pin }
}
lassign [summary $tck_pins] count low tck_mean high

heading $report "tck, scan_shift"
row $report "all registers"  $tck_pins $tck_mean "-"
row $report "TAP registers"  $tap_pins $tck_mean "within 1.5 of mean"
row $report "scan port registers" [port_registers {scan_* jtag_*}] $tck_mean "within 1.5 of mean"

close $report
