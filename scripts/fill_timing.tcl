# ==============================================================================
# fill_timing.tcl : slack and clock arrival of one mode and corner
# ==============================================================================

# One mode and corner a session, on a given extraction, as the ECO stage times them. Every line of the record
# starts with its kind, and the last line is "done", so that a session that stopped early is seen.
source flow/setup.tcl
set mode    $::env(FILL_MODE)
set corner  $::env(FILL_CORNER)
set sdc_dir [expr {[info exists ::env(FILL_CONSTRAINTS)] ? $::env(FILL_CONSTRAINTS) : "constraints"}]
set ::clock_tree_built 1

foreach file [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $file }
foreach file $lef_files { read_lef $file }
read_def $::env(FILL_DEF)
# The scan port delays count from the register nearest the mean clock arrival, picked when the SDC is read, so the
# extraction goes in first, as in sign-off.
read_spef $::env(FILL_SPEF)_$corner.spef
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

set record [open $::env(FILL_RECORD) w]

# ---- Endpoint slack -----------------------------------------------------------
# Recovery and gating checks count with setup, removal with hold. Paths come sorted within each clock group
# only, so the worst is searched for. An endpoint that several clocks capture keeps its worst slack. The next
# path search frees these paths, so the worst one is written out at once.
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} { error "no $check paths in mode $mode" }
    set worst [lindex $paths 0]
    set least [get_property $worst slack]
    foreach path $paths {
        set pin   [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {$slack < $least} {
            set worst $path
            set least $slack
        }
        if {![info exists slacks($check,$pin)] || $slack < $slacks($check,$pin)} { set slacks($check,$pin) $slack }
    }
    foreach key [lsort [array names slacks $check,*]] {
        puts $record [format "endpoint\t%s\t%s\t%.4f" $check [string range $key [string length $check,] end] $slacks($key)]
    }

    puts $record [format "worst\t%s\t%.4f\t%s\t%s" $check $least \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    set nets {}
    foreach point [get_property $worst points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net] && $net ne "NULL"} { dict set nets [get_full_name $net] 1 }
    }
    foreach net [dict keys $nets] { puts $record "path_net\t$check\t$net" }
}

# ---- Clock nets ---------------------------------------------------------------
foreach net [sta::find_all_clk_nets] { puts $record "clock_net\t[$net getName]" }

# ==============================================================================
# Clock branches
# ==============================================================================

# Measured in the functional mode as the clock report measures them: the latency of a clock pin is midway between
# its early and late arrival, and a falling-edge register is taken back to the rising edge.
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

proc clock_pin_of {instance} {
    foreach name {CLK GATE_N GATE} {
        set pin [get_pins -quiet [get_full_name $instance]/$name]
        if {[llength $pin]} { return $pin }
    }
    return ""
}

proc mean_of {values} {
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc latencies {pins} {
    set values {}
    foreach pin $pins {
        set value [latency $pin]
        if {$value ne ""} { lappend values $value }
    }
    return $values
}

if {$mode eq "func"} {
    # ---- Tree mean and ME branch --------------------------------------------------
    set registers {}
    set clk_pins  {}
    foreach pin [all_registers -clock_pins] {
        set instance [get_cells -of_objects $pin]
        if {[string match RM_* [get_property $instance ref_name]]} continue
        dict set registers [get_full_name $instance] 1
        set names [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {$names eq "clk"} { lappend clk_pins $pin }
    }
    set tree [latencies $clk_pins]
    if {[llength $tree]} { puts $record [format "clock\ttree_mean\t%.4f" [mean_of $tree]] }

    set me_cells {}
    foreach port [get_ports me_*] {
        if {[get_property $port direction] eq "input"} {
            foreach pin [get_fanout -from $port -endpoints_only] {
                if {![get_property $pin is_port]} { dict set me_cells [get_full_name [get_cells -of_objects $pin]] 1 }
            }
        } else {
            foreach cell [get_fanin -to $port -startpoints_only -only_cells] { dict set me_cells [get_full_name $cell] 1 }
        }
    }
    set me_pins {}
    foreach name [dict keys $me_cells] {
        if {![dict exists $registers $name]} continue
        set pin [clock_pin_of [get_cells $name]]
        if {$pin ne ""} { lappend me_pins $pin }
    }
    set branch [latencies $me_pins]
    if {[llength $branch]} { puts $record [format "clock\tme_max\t%.4f" [tcl::mathfunc::max {*}$branch]] }

    # ---- SRAM clock pins ----------------------------------------------------------
    # Lead of each macro clock pin over the mean of the registers that capture its read data or drive its inputs
    foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_*"] {
        set neighbours {}
        foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
            foreach end [get_fanout -from $pin -endpoints_only] {
                if {![get_property $end is_port]} { lappend neighbours [get_full_name [get_cells -of_objects $end]] }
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
        set around [mean_of [latencies $neighbour_pins]]
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {![string match *CLK [get_name $pin]]} continue
            set value [latency $pin]
            if {$value eq "" || $around eq ""} {
                puts $record "sram_lead\t[get_full_name $pin]\t-"
            } else {
                puts $record [format "sram_lead\t%s\t%.4f" [get_full_name $pin] [expr {$around - $value}]]
            }
        }
    }
}

puts $record done
close $record
