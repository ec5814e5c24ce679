# ==============================================================================
# eco.tcl : delay cells at hold and removal misses
# ==============================================================================

source flow/setup.tcl
read_stage {slow fast}

set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---- Endpoints ----------------------------------------------------------------
# The flow repairs hold in the flow constraints only, where the resets carry no hold check and test_mode is free.
# Each mode's misses are listed by hold_endpoints.tcl, and every endpoint gets one delay cell in front of it.
set endpoints {}
foreach file [glob -nocomplain $reports/hold_*.tsv] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] mode pin slack
        if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} { dict set endpoints $pin $slack }
    }
    close $channel
}

# ---- Edit ---------------------------------------------------------------------
remove_fillers
global_route -start_incremental

set record [open $reports/eco.txt w]
dict for {pin slack} $endpoints {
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
