# ==============================================================================
# hold_endpoints.tcl : hold, removal and limit misses of one mode and corner
# ==============================================================================

# One corner a session, as sign-off times it: with both corners loaded, the clock muxes' generated clocks mix the
# corners' latencies, which hid a removal miss of 44 ps at the fast corner.
source flow/setup.tcl
set mode     $::env(FLOW_MODE)
set corner   $::env(FLOW_CORNER)
set sdc_file constraints/$mode.sdc
set reports  $::env(FLOW_REPORTS)
set ::clock_tree_built 1

foreach file [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $file }
read_db $::env(FLOW_INPUT)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)_$corner.spef

# ---- Hold and removal ---------------------------------------------------------
# Every register pin whose early check (hold or removal) has less than the ECO margin. Output ports are left to the
# flow, because a delay cell there costs the port budget in the functional modes, except the APB outputs, which
# have about 9 ns of setup slack on pclk's 20 ns period. In the scan modes their registers are timed against the tck
# reference through the pclk tree, which the insertion trim shortens. The port stage puts that time back in front of
# the APB clock mux's tck input (apb_tck.tcl), and an APB output that still misses gets its delay cell at the input
# of its port buffer.
set margin 0.05
set record [open $reports/hold_${mode}_$corner.tsv w]
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin   [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[get_property $pin is_port]} {
        if {$slack >= 0 || ![string match apb_* [get_full_name $pin]]} continue
        set net    [[ord::get_db_block] findBTerm [get_full_name $pin]]
        set driver ""
        foreach iterm [[$net getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            error "output [get_full_name $pin] misses hold by $slack ns and has no port buffer"
        }
        puts $record [format "%s\t%s\t%.4f" $mode [$driver getName]/A $slack]
        continue
    }
    puts $record [format "%s\t%s\t%.4f" $mode [get_full_name $pin] $slack]
}
close $record

# ---- Setup slack of the hold endpoints ----------------------------------------
# The slow session, which runs after the fast one, gives the setup slack that a delay cell would spend at every
# pin that either corner lists.
if {$corner eq "slow"} {
    set pins {}
    foreach file [list $reports/hold_${mode}_fast.tsv $reports/hold_${mode}_slow.tsv] {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {$line ne ""} { dict set pins [lindex [split $line \t] 1] 1 }
        }
        close $channel
    }
    set record [open $reports/setup_$mode.tsv w]
    foreach pin [dict keys $pins] {
        set setup [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
        set setup_slack [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 1e3}]
        puts $record [format "%s\t%s\t%.4f" $mode $pin $setup_slack]
    }
    close $record
}

# ---- Slew and capacitance -----------------------------------------------------
# Pins over a Liberty or SDC limit. Macro outputs are left out: they drive only their capture registers and stay
# unbuffered, and the single-port macro's A_DOUT limit is a unit error that the SDC replaces.
set block   [ord::get_db_block]
set listing $reports/limits_${mode}_$corner.txt
report_check_types -max_slew -max_capacitance -violators -digits 4 -no_line_splits > $listing
set record [open $reports/limits_${mode}_$corner.tsv w]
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
close $record
file delete $listing
