# ==============================================================================
# final.tcl : extracted timing and the routed views
# ==============================================================================

source flow/setup.tcl
read_stage {slow fast}

set reports $::env(FLOW_REPORTS)
set stem    [file rootname $::env(FLOW_OUTPUT)]

# ---- Routed database ----------------------------------------------------------
# The DEF and netlist are written before extraction, which drops the router's patches from the database.
write_db  $::env(FLOW_OUTPUT)
write_def $stem.def
write_verilog $stem.v
write_verilog -include_pwr_gnd ${stem}_power.v

# ---- Extraction ---------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# One set of extraction rules serves both corners here. Sign-off extracts its own with maximum and minimum RC.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef

# ---- Timing at both corners ---------------------------------------------------
report_worst_slack -max                                                    >  $reports/final_slack.txt
report_tns                                                                 >> $reports/final_slack.txt
report_worst_slack -min                                                    >> $reports/final_slack.txt
report_tns -min                                                            >> $reports/final_slack.txt
report_checks -path_delay max -group_path_count 10 -format end             >  $reports/final_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end             >> $reports/final_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators       >  $reports/final_electrical.txt
report_design_area                                                         >  $reports/final_area.txt
