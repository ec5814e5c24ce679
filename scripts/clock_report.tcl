# ==============================================================================
# clock_report.tcl : insertion delay and skew by register group
# ==============================================================================

source flow/setup.tcl

set reports    $::env(FLOW_REPORTS)
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]
set stage      [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts"}]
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
    set figures [summary $pins]
    lassign $figures count low average high
    if {!$count} {
        puts $channel [format "%-26s %6d %8s %8s %8s %9s %9s  %s" $group 0 - - - - - $target]
        return $figures
    }
    puts $channel [format "%-26s %6d %8.3f %8.3f %8.3f %+9.3f %+9.3f  %s" $group $count $low $average $high \
        [expr {$low - $mean}] [expr {$high - $mean}] $target]
    return $figures
}

# ---- Verdict lines -------------------------------------------------------------
set verdicts {}

proc judge {name pass figure target} {
    lappend ::verdicts [format "%-4s  %-40s %-24s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure $target]
}

# An empty group fails, so that a pattern that matches nothing or a clock that never arrives is not a pass.
proc judge_spread {name figures mean limit} {
    lassign $figures count low average high
    if {!$count} {
        judge $name 0 "no arrivals" "within $limit of mean"
        return
    }
    set offset [expr {max($mean - $low, $high - $mean)}]
    judge $name [expr {$offset <= $limit}] [format "%.3f off mean" $offset] "within $limit of mean"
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
set me_target      "max under 1.85, within 0.5 of mean"
set core_figures   [row $report "all registers"         $clk_pins                 $clk_mean "mean under 2.3"]
set me_figures     [row $report "ME port registers"     [port_registers {me_*}]   $clk_mean $me_target]
set output_figures [row $report "output port registers" [port_registers {out_*}]  $clk_mean "within 0.5 of mean"]

set insertion {}
dict set insertion "clk tree mean"              [lindex $core_figures 2]
dict set insertion "clk output port registers"  [lindex $output_figures 2]

lassign $core_figures count low mean high
judge "clk core tree mean" [expr {$count && $mean < 2.3}] [format "%.3f ns" $mean] "under 2.3 ns"
lassign $me_figures count low mean high
judge "clk ME port registers max" [expr {$count && $high < 1.85}] [format "%.3f ns" $high] "under 1.85 ns"
judge_spread "clk ME port registers" $me_figures $clk_mean 0.5
judge_spread "clk output port registers" $output_figures $clk_mean 0.5

# ---- SRAM clock pins ---------------------------------------------------------
# Each macro's clock pins against the registers that capture its read data or drive its inputs.
heading $report "SRAM clock pins, func" 0
puts $report [format "%-44s %8s %8s %8s  %-17s %s" pin pin_ns regs_ns lead_ns target status]
set leads {}
set sram_pins 0
set sram_misses {}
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
        incr sram_pins
        set value [latency $pin]
        if {$value eq "" || !$count} {
            lappend sram_misses [get_full_name $pin]
            puts $report [format "%-44s %8s %8s %8s  %-17s %s" [get_full_name $pin] - - - "0.3 to 0.5 ahead" FAIL]
            continue
        }
        set lead [expr {$around - $value}]
        lappend leads $lead
        set status [expr {$lead >= 0.3 && $lead <= 0.5 ? "PASS" : "FAIL"}]
        if {$status eq "FAIL"} { lappend sram_misses [get_full_name $pin] }
        puts $report [format "%-44s %8.3f %8.3f %8.3f  %-17s %s" [get_full_name $pin] $value $around $lead \
            "0.3 to 0.5 ahead" $status]
    }
}
if {[llength $leads]} {
    set lead_range [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    puts $report "lead over all SRAM clock pins: $lead_range"
} else {
    set lead_range "no arrivals"
}
judge "SRAM clock pin lead, [expr {$sram_pins - [llength $sram_misses]}] of $sram_pins pins" \
    [expr {$sram_pins > 0 && ![llength $sram_misses]}] $lead_range "0.3 to 0.5 ns"

# ---- APB and TAP in functional mode ----------------------------------------
foreach {clock patterns} {pclk {apb_*} tck {jtag_*}} {
    set pins {}
    foreach pin [register_clock_pins] {
        if {[clock_names $pin] eq $clock} { lappend pins $pin }
    }
    lassign [summary $pins] count low mean high
    dict set insertion "$clock mean" [expr {$count ? $mean : ""}]
    heading $report "$clock, func"
    row $report "all registers"  $pins                       $mean "-"
    set figures [row $report "port registers" [port_registers $patterns]  $mean "within 0.5 of mean"]
    judge_spread "$clock port registers" $figures $mean 0.5
}

# ==============================================================================
# Scan modes
# ==============================================================================

foreach mode {scan_shift scan_capture} {
    load_mode $mode

    set tck_pins {}
    set tap_pins {}
    foreach pin [register_clock_pins] {
        if {[clock_names $pin] ne "tck"} continue
        lappend tck_pins $pin
        if {[string match u_jtag_tap.* [get_full_name [get_property $pin instance]]]} { lappend tap_pins $pin }
    }
    lassign [summary $tck_pins] count low tck_mean high

    heading $report "tck, $mode"
    row $report "all registers"  $tck_pins $tck_mean "-"
    set scan_pins    [port_registers {scan_* jtag_*}]
    set tap_figures  [row $report "TAP registers"       $tap_pins   $tck_mean "within 1.5 of mean"]
    set scan_figures [row $report "scan port registers" $scan_pins  $tck_mean "within 1.5 of mean"]
    judge_spread "tck TAP registers, $mode" $tap_figures $tck_mean 1.5
    judge_spread "tck scan port registers, $mode" $scan_figures $tck_mean 1.5
}

# ==============================================================================
# Insertion against release 1.4
# ==============================================================================

# The chip balances its tree against these figures, so they hold within 0.1 ns at the final stage. Earlier stages
# are timed on estimates and show them for information only.
# Release 1.4, run release-6, final layout, same measure
set reference {
    "clk tree mean"              1.829
    "clk output port registers"  1.839
    "pclk mean"                  0.853
    "tck mean"                   2.724
}
set reference_limit 0.1
if {[info exists ::env(CLOCK_REFERENCE_SHIFT)]} {
    dict for {name value} $reference { dict set reference $name [expr {$value + $::env(CLOCK_REFERENCE_SHIFT)}] }
}

heading $report "Insertion against release 1.4, func" 0
puts $report [format "%-28s %8s %8s %8s  %s" group ns release_ns diff_ns status]
dict for {name value} $reference {
    set figure [dict get $insertion $name]
    if {$figure eq "" || $figure == 0} {
        puts $report [format "%-28s %8s %8.3f %8s  %s" $name - $value - [expr {$stage eq "final" ? "FAIL" : "info"}]]
        if {$stage eq "final"} { judge "release 1.4 $name" 0 "no arrivals" [format "within %.1f of %.3f" $reference_limit [dict get $reference $name]] }
        continue
    }
    set difference [expr {$figure - $value}]
    set pass [expr {abs($difference) <= $reference_limit}]
    set status [expr {$stage ne "final" ? "info" : ($pass ? "PASS" : "FAIL")}]
    puts $report [format "%-28s %8.3f %8.3f %+8.3f  %s" $name $figure $value $difference $status]
    if {$stage eq "final"} {
        judge "release 1.4 $name" $pass [format "%.3f ns, %+.3f" $figure $difference] \
            [format "within %.1f of %.3f" $reference_limit $value]
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

heading $report "Verdict" 0
set failures 0
foreach line $verdicts {
    puts $report $line
    puts $line
    if {[string match FAIL* $line]} { incr failures }
}
set checks [llength $verdicts]
set summary_line [expr {$failures ? "CLOCK_REPORT FAIL $failures of $checks" : "CLOCK_REPORT PASS $checks checks"}]
puts $report $summary_line
puts $summary_line

close $report

if {$failures} { exit 1 }
