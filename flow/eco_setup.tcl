# ==============================================================================
# eco_setup.tcl : setup repair on the routed layout
# ==============================================================================

source flow/setup.tcl
set sdc_file constraints/func.sdc
set ::clock_tree_built 1
read_stage

set reports $::env(FLOW_REPORTS)
set_propagated_clock [all_clocks]

# Setup is repaired at global route on estimated wires, and some long nets to the macros' data pins come out
# slower once routed. The functional mode is repaired again on the sign-off extraction, with a margin, at the slow
# corner alone as sign-off times it. The other modes share its paths or run on the slower tck.
set setup_margin 0.25

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_spef $::env(FLOW_SPEF)_slow.spef
set before [sta::worst_slack -max]
repair_timing -setup -setup_margin $setup_margin
set after [sta::worst_slack -max]
detailed_placement
global_connect
global_route -end_incremental

# ---- Route and fill -----------------------------------------------------------
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
detailed_route -output_drc $reports/eco_setup_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/eco_setup_placement_faults.txt
check_antennas -report_file $reports/eco_setup_antennas.txt

set record [open $reports/eco_setup.txt w]
puts $record [format "setup_before_ns      %.4f" $before]
puts $record [format "setup_repaired_ns    %.4f" $after]
close $record

write_stage $::env(FLOW_DEF)
