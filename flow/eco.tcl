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

set endpoints {}
foreach file [glob -nocomplain $reports/hold_*.tsv] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] mode pin slack
        if {![dict exists $setup_slacks $pin]} { error "$pin has no setup slack in the $mode mode" }
        if {[dict exists $endpoints $pin]} { set slack [expr {min($slack, [lindex [dict get $endpoints $pin] 0])}] }
        dict set endpoints $pin [list $slack [dict get $setup_slacks $pin]]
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

# A delay cell costs about 0.3 ns of setup at the slow corner, so an endpoint that already meets hold and has less
# setup slack than 0.4 ns keeps its margin short.
dict for {pin slacks} $endpoints {
    lassign $slacks slack setup
    if {$slack >= 0 && $setup < 0.4} {
        puts $record [format "%-60s %8.4f  kept, setup slack %.4f" $pin $slack $setup]
        continue
    }
    set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] \
        -buffer_name eco_hold -net_name eco_hold]
    puts $record [format "%-60s %8.4f  %s" $pin $slack [get_full_name $cell]]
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
