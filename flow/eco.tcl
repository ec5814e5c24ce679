# ==============================================================================
# eco.tcl : delay cells and buffers at hold and limit misses
# ==============================================================================

source flow/setup.tcl
read_stage {slow fast}

set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---- Endpoints ----------------------------------------------------------------
# The flow repairs hold in the flow constraints only, where the resets carry no hold check and test_mode is free,
# and repairs limits on estimated wires only. hold_endpoints.tcl lists each mode's misses on the sign-off
# extraction, one corner at a time, and every hold endpoint gets one delay cell in front of it.
set setup_slacks {}
foreach file [glob -nocomplain $reports/setup_*.tsv] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] mode pin setup
        if {[dict exists $setup_slacks $pin]} { set setup [expr {min($setup, [dict get $setup_slacks $pin])}] }
        dict set setup_slacks $pin $setup
    }
    close $channel
}

# Each endpoint keeps its worst slack at each corner.
set endpoints {}
foreach file [glob -nocomplain $reports/hold_*.tsv] {
    if {![regexp {_(slow|fast)\.tsv$} $file -> corner]} { error "$file names no corner" }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] mode pin slack
        if {![dict exists $setup_slacks $pin]} { error "$pin has no setup slack in the $mode mode" }
        if {[dict exists $endpoints $pin $corner]} { set slack [expr {min($slack, [dict get $endpoints $pin $corner])}] }
        dict set endpoints $pin $corner $slack
    }
    close $channel
}

set limit_pins {}
foreach file [glob -nocomplain $reports/limits_*.tsv] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] mode corner kind pin direction value limit
        dict set limit_pins $pin [list $direction $kind $corner $value $limit]
    }
    close $channel
}

# ---- Edit ---------------------------------------------------------------------
remove_fillers
global_route -start_incremental
set record [open $reports/eco.txt w]

# A pin over its slew limit gets a buffer in front of it, which restores the edge. A driver over its slew or
# capacitance limit gets a buffer beside it, which takes the whole net.
dict for {pin miss} $limit_pins {
    lassign $miss direction kind corner value limit
    if {$direction eq "input"} {
        set cell [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] \
            -buffer_name eco_limit -net_name eco_limit]
    } else {
        set driver [[ord::get_db_block] findInst [file dirname $pin]]
        lassign [$driver getLocation] x y
        set microns [[ord::get_db_block] getDbUnitsPerMicron]
        set cell [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $pin]] \
            -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
            -buffer_name eco_limit -net_name eco_limit]
    }
    puts $record [format "%-60s %-11s %-5s %8.4f %8.4f  %s" $pin $kind $corner $value $limit [get_full_name $cell]]
}

# A delay cell gives about 0.18 ns at the slow corner and 0.07 ns at the fast one, and costs about 0.3 ns of setup
# at the slow corner. An endpoint gets as many as bring each corner's slack to 0.02 ns, three at most and no more
# than its setup slack pays for, one at least; one that already meets hold and has less setup slack than 0.4 ns
# keeps its margin short.
set cell_delay {slow 0.18 fast 0.07}
dict for {pin corners} $endpoints {
    set slack [tcl::mathfunc::min {*}[dict values $corners]]
    set setup [dict get $setup_slacks $pin]
    if {$slack >= 0 && $setup < 0.4} {
        puts $record [format "%-60s %8.4f  kept, setup slack %.4f" $pin $slack $setup]
        continue
    }
    set count 1
    dict for {corner value} $corners {
        set count [expr {max($count, int(ceil((0.02 - $value) / [dict get $cell_delay $corner])))}]
    }
    set count [expr {max(1, min($count, 3, int(floor(($setup - 0.1) / 0.3))))}]
    set cells {}
    set pin_name $pin
    for {set index 0} {$index < $count} {incr index} {
        set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin_name] \
            -buffer_name eco_hold -net_name eco_hold]
        lappend cells [get_full_name $cell]
        set pin_name [get_full_name $cell]/A
    }
    puts $record [format "%-60s %8.4f  %s" $pin $slack [join $cells ,]]
}
close $record

detailed_placement
global_connect
global_route -end_incremental

# ---- Route and fill -----------------------------------------------------------
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/eco_placement_faults.txt
check_antennas -report_file $reports/eco_antennas.txt

write_stage
