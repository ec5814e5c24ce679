# ==============================================================================
# mode_timing.tcl : slow-corner timing of one mode on a checkpoint
# ==============================================================================

source flow/setup.tcl
set mode     $::env(FLOW_MODE)
set sdc_file constraints/$mode.sdc
read_stage

set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement
report_worst_slack -max                                         >  $reports/timing_$mode.txt
report_tns                                                      >> $reports/timing_$mode.txt
report_worst_slack -min                                         >> $reports/timing_$mode.txt
report_tns -min                                                 >> $reports/timing_$mode.txt
report_checks -path_delay max -group_path_count 20 -format end  >  $reports/timing_${mode}_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/timing_${mode}_paths.txt
