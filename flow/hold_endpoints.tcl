# ==============================================================================
# hold_endpoints.tcl : hold, removal and limit misses of one mode
# ==============================================================================

source flow/setup.tcl
set mode     $::env(FLOW_MODE)
set sdc_file constraints/$mode.sdc
set ::clock_tree_built 1
read_stage {slow fast}

set_propagated_clock [all_clocks]
read_spef -corner slow $::env(FLOW_SPEF)_slow.spef
read_spef -corner fast $::env(FLOW_SPEF)_fast.spef

# ---- Hold and removal ---------------------------------------------------------
# Every register pin whose early check (hold or removal) has less than the ECO margin, at either corner, with the
# setup slack that a delay cell would spend. Output ports are left to the flow, because a delay cell there costs the
# port budget in the functional modes.
set margin 0.05
set record [open $::env(FLOW_REPORTS)/hold_$mode.tsv w]
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    set setup_slack [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 1e3}]
    puts $record [format "%s\t%s\t%.4f\t%.4f" $mode [get_full_name $pin] [get_property $path slack] $setup_slack]
}
close $record

# ---- Slew and capacitance -----------------------------------------------------
# Pins over a Liberty or SDC limit at either corner. Macro outputs are left out: they drive only their capture
# registers and stay unbuffered, and the single-port macro's A_DOUT limit is a unit error that the SDC replaces.
set block  [ord::get_db_block]
set listing $::env(FLOW_REPORTS)/limits_$mode.txt
set record [open $::env(FLOW_REPORTS)/limits_$mode.tsv w]
foreach corner {slow fast} {
    report_check_types -max_slew -max_capacitance -violators -corner $corner -digits 4 -no_line_splits > $listing
    set channel [open $listing]
    foreach line [split [read $channel] \n] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> name limit value]} continue
        set direction [get_property [get_pins $name] direction]
        set inst [$block findInst [file dirname $name]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock] && $direction eq "output"} continue
        puts $record [join [list $mode $corner $kind $name $direction $value $limit] \t]
    }
    close $channel
}
close $record
file delete $listing
