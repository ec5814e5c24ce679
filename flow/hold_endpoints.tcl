# ==============================================================================
# hold_endpoints.tcl : hold and removal misses of one mode
# ==============================================================================

source flow/setup.tcl
set mode     $::env(FLOW_MODE)
set sdc_file constraints/$mode.sdc
set ::clock_tree_built 1
read_stage {slow fast}

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(FLOW_REPORTS)/hold_$mode.spef
write_spef $spef
read_spef $spef

# Every register pin whose early check (hold or removal) has less than the ECO margin, at either corner. Output
# ports are left to the flow, because a delay cell there costs the port budget in the functional modes.
set margin 0.05
set record [open $::env(FLOW_REPORTS)/hold_$mode.tsv w]
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    puts $record [format "%s\t%s\t%.4f" $mode [get_full_name $pin] [get_property $path slack]]
}
close $record
file delete $spef
