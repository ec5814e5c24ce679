# ==============================================================================
# detail_route.tcl : detailed route
# ==============================================================================

source flow/setup.tcl
read_stage {slow fast}

set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---- Route --------------------------------------------------------------------
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -verbose 1

# ---- Checks -------------------------------------------------------------------
check_antennas -report_file $reports/route_antennas.txt

set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
}
set record [open $reports/route.txt w]
puts $record [format "drc_markers          %d" $markers]
close $record

write_stage
