# ==============================================================================
# detail_place.tcl : port buffers, repair and legal placement
# ==============================================================================

source flow/setup.tcl
read_stage

set_routing_layers -signal Metal2-Metal5
set reports $::env(FLOW_REPORTS)

# ---- Port buffers and electrical repair ---------------------------------------
buffer_ports
repair_design

# ---- Legal placement ----------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/placement_faults.txt
global_connect

# ---- Timing at the slow corner ------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max                                     >  $reports/place_slack.txt
report_tns                                                  >> $reports/place_slack.txt
report_worst_slack -min                                     >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 10 -format end          > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/place_paths.txt
report_design_area                                          >  $reports/place_area.txt

# ---- Flow checks --------------------------------------------------------------
# Every multiple-clock pin is expected here, because test_mode is left free.
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks \
    > $reports/place_check_setup.txt
if {[file size $reports/place_check_setup.txt] > 0} {
    error "constraints leave gaps, see $reports/place_check_setup.txt"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

write_stage $::env(FLOW_DEF)
