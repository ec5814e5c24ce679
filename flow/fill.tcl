# ==============================================================================
# fill.tcl : filler cells
# ==============================================================================

source flow/setup.tcl
read_stage

# Plain fill only. The kit's decap cells break rule M1.b next to routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/fill_placement_faults.txt

write_stage $::env(FLOW_DEF)
