# ==============================================================================
# port_match.tcl : out_* clock-to-output arcs matched to release 1.4's, port by port
# ==============================================================================

source flow/setup.tcl
set reports $::env(FLOW_REPORTS)

# ---- Model conditions -------------------------------------------------------------
# The arcs are timed as the timing model takes them (views.tcl and the timing model check): the slow corner, the
# routed extraction, no driving cell, the model's input transition and load, and no derates.
foreach file $slow_libs { read_liberty $file }
read_db $::env(FLOW_INPUT)
rename set_driving_cell block_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename block_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use_cells
set_input_transition $::env(MODEL_SLEW) [all_inputs]
set_load $::env(MODEL_LOAD) [get_ports -filter "direction == output" *]
foreach edge {early late} { foreach kind {cell_delay net_delay} { set_timing_derate -$edge 1.0 -$kind } }

# ---- Release arcs -----------------------------------------------------------------
set release {}
set channel [open $::env(RELEASE_ARCS)]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] port data value
    dict set release $port $data $value
}
close $channel

proc arrivals {port} {
    set pin [get_ports $port]
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
}

# ---- Port buffers -----------------------------------------------------------------
# Each out_* port is driven by its port buffer, which the release's slope of delay with load comes from; a delay cell
# goes in front of it, so that the port keeps that slope.
proc port_buffer {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { error "$port is driven by [$inst getName], not a port buffer" }
            return [$inst getName]
        }
    }
    error "$port has no driver"
}

# ---- Match ---------------------------------------------------------------------------
# A port whose arcs come out earlier than release 1.4's gets the delay cell, or pair of them, that brings the later
# of its two changes nearest to none while neither passes the margin. The added delay is taken on placement
# estimates, before and after, and added to the extracted arcs. A port that is late is left as it is: it is listed
# in the report, since only its register's insertion can mend it.
set margin     0.05
set candidates {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 {sg13g2_buf_1 sg13g2_buf_1} {sg13g2_dlygate4sd1_1 sg13g2_buf_1}
                {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}}
read_spef $::env(FLOW_SPEF)_slow.spef
set extracted {}
foreach port [dict keys $release] { dict set extracted $port [arrivals $port] }

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
set record [open $reports/port_match.txt w]
puts $record [format "%-14s %9s %9s %9s %9s  %-40s %9s %9s" port release_r release_f before_r before_f added after_r after_f]
set added_cells 0
foreach port [lsort -dictionary [dict keys $release]] {
    lassign [dict get $extracted $port] rise fall
    set change_r [expr {$rise - [dict get $release $port rise]}]
    set change_f [expr {$fall - [dict get $release $port fall]}]
    set best {}
    set best_score [expr {max(abs($change_r), abs($change_f))}]
    set best_shift {0 0}
    if {max($change_r, $change_f) < -$margin / 2} {
        set buffer [port_buffer $port]
        lassign [arrivals $port] start_r start_f
        foreach chain $candidates {
            set pin $buffer/A
            set names {}
            foreach cell $chain {
                set new [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name port_match -net_name port_match]
                lappend names [get_full_name $new]
                set pin [get_full_name $new]/A
            }
            estimate_parasitics -placement
            lassign [arrivals $port] now_r now_f
            set shift_r [expr {$now_r - $start_r}]
            set shift_f [expr {$now_f - $start_f}]
            foreach name [lreverse $names] {
                set inst [[ord::get_db_block] findInst $name]
                set out [[$inst findITerm X] getNet]
                set in  [[$inst findITerm A] getNet]
                foreach iterm [$out getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    $iterm disconnect
                    $iterm connect $in
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out
            }
            estimate_parasitics -placement
            set after_r [expr {$change_r + $shift_r}]
            set after_f [expr {$change_f + $shift_f}]
            if {max($after_r, $after_f) > $margin} continue
            set score [expr {max(abs($after_r), abs($after_f))}]
            if {$score < $best_score - 0.005} {
                set best $chain
                set best_score $score
                set best_shift [list $shift_r $shift_f]
            }
        }
        if {[llength $best]} {
            set pin $buffer/A
            foreach cell $best {
                set new [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name port_match -net_name port_match]
                set pin [get_full_name $new]/A
                incr added_cells
            }
            estimate_parasitics -placement
        }
    }
    lassign $best_shift shift_r shift_f
    puts $record [format "%-14s %9.4f %9.4f %+9.4f %+9.4f  %-40s %+9.4f %+9.4f" $port [dict get $release $port rise] \
        [dict get $release $port fall] $change_r $change_f [expr {[llength $best] ? [join $best ,] : "-"}] \
        [expr {$change_r + $shift_r}] [expr {$change_f + $shift_f}]]
}
puts $record "delay cells added: $added_cells"
close $record

detailed_placement
global_connect
global_route -end_incremental

# ---- Route and fill -----------------------------------------------------------
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
detailed_route -output_drc $reports/port_match_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/port_match_placement_faults.txt
check_antennas -report_file $reports/port_match_antennas.txt

write_stage $::env(FLOW_DEF)
