# ==============================================================================
# global_route.tcl : global route, timing repair and antennas
# ==============================================================================

source flow/setup.tcl
read_stage {slow fast}

set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---- Layer capacity -----------------------------------------------------------
# Metal2 carries most pin access under the rows, so it is kept the emptiest. The macros block Metal1 to Metal4,
# which leaves Metal5 as the only layer across them.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt

# ---- Timing on global routes --------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_slack_before.txt
report_worst_slack -min >> $reports/groute_slack_before.txt

repair_design
repair_timing -setup
# Hold is repaired to 0.1 ns at both corners, to leave room for the SRAMs' long hold times after extraction.
repair_timing -hold -hold_margin 0.1
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# ---- Antennas -----------------------------------------------------------------
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/groute_placement_faults.txt

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -global_routing
report_worst_slack -max                                                    >  $reports/groute_slack.txt
report_tns                                                                 >> $reports/groute_slack.txt
report_worst_slack -min                                                    >> $reports/groute_slack.txt
report_tns -min                                                            >> $reports/groute_slack.txt
report_checks -path_delay max -group_path_count 10 -format end             >  $reports/groute_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end             >> $reports/groute_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/groute_paths.txt
report_design_area                                                         >  $reports/groute_area.txt
check_antennas -report_file $reports/groute_antennas.txt

write_stage $::env(FLOW_DEF)
