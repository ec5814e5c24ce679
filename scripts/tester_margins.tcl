# ==============================================================================
# tester_margins.tcl : tester timeset paths on the routed netlist
# ==============================================================================

# Each record ends with a file named done, so that a session that stopped early is seen.
source flow/setup.tcl
set record $::env(MARGINS_RECORD)
file mkdir $record

foreach file [expr {$::env(MARGINS_CORNER) eq "fast" ? $fast_libs : $slow_libs}] { read_liberty $file }
foreach file $lef_files { read_lef $file }
read_verilog $::env(MARGINS_NETLIST)
link_design $top

# ---- Constraint session -------------------------------------------------------
# One mode's port delays, written with ideal clocks and so without a reference pin. The tester session measures
# the mean clock arrival that they count from.
if {$::env(MARGINS_KIND) eq "constraint"} {
    read_sdc $::env(MARGINS_SDC)
    write_sdc -no_timestamp -digits 4 $record/constraints.sdc
    close [open $record/done w]
    exit
}

# ---- Delays -------------------------------------------------------------------
set parasitics $::env(MARGINS_PARASITICS)
if {[file extension $parasitics] eq ".sdf"} {
    read_sdf $parasitics
} else {
    read_spef $parasitics
}

set annotation [open $record/annotation.tsv w]
foreach command {report_annotated_delay report_annotated_check} {
    with_output_to_variable text $command
    foreach line [split $text \n] {
        if {[regexp {^\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> total annotated missing]} {
            puts $annotation [format "%s\t%s\t%s\t%s" $command $total $annotated $missing]
        }
    }
}
close $annotation

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# An input without a timed path is told apart from one that meets only other clocks. An endpoint counts as
# clocked by tck when a pin of its cell carries tck under the profile's case analysis, and a register is named in
# preference as the example of the others.
proc clocked_by_tck {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq "tck"} { return 1 }
        }
    }
    return 0
}

foreach cell [all_registers -cells] { set registers([get_full_name $cell]) 1 }

# ==============================================================================
# Profiles
# ==============================================================================

set list [open $::env(MARGINS_PROFILES)]
set profiles [split [string trim [read $list]] \n]
close $list

foreach entry $profiles {
    lassign [split $entry \t] name sdc unset ports_file
    set folder $record/$name
    file mkdir $folder
    source constraints/environment.sdc
    read_sdc $sdc

    # ---- Ports --------------------------------------------------------------------
    set inputs  {}
    set outputs {}
    set ports [open $ports_file]
    foreach line [split [read $ports] \n] {
        lassign $line direction port
        if {$direction eq "input"}  { lappend inputs $port }
        if {$direction eq "output"} { lappend outputs $port }
    }
    close $ports

    set summary [open $folder/summary.tsv w]
    array unset tck_cells
    set index 0
    foreach port $inputs {
        set endpoints [get_fanout -from [get_ports $port] -endpoints_only]
        if {[llength [find_timing_paths -from [get_ports $port] -path_delay min_max]]} {
            puts $summary [format "input\t%d\t%s\t%d\ttimed\t-" $index $port [llength $endpoints]]
            incr index
            continue
        }
        set clocked 0
        set other "-"
        set other_register 0
        foreach pin $endpoints {
            set cell [get_cells -of_objects $pin]
            set key [get_full_name $cell]
            if {![info exists tck_cells($key)]} { set tck_cells($key) [clocked_by_tck $cell] }
            if {$tck_cells($key)} {
                incr clocked
            } elseif {$other eq "-" || (!$other_register && [info exists registers($key)])} {
                set other [get_full_name $pin]
                set other_register [info exists registers($key)]
            }
        }
        puts $summary [format "input\t%d\t%s\t%d\t%d\t%s" $index $port [llength $endpoints] $clocked $other]
        incr index
    }

    set index 0
    foreach port $outputs {
        set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
        puts $summary [format "output\t%d\t%s\t%s" $index $port $value]
        incr index
    }

    # ---- Paths --------------------------------------------------------------------
    # environment.sdc sets the constraints' on-chip variation derates, which neither the SDF nor the simulation
    # carries. They are timed first and then removed.
    foreach state {derated plain} {
        if {$state eq "plain"} { unset_timing_derate }
        foreach kind {input output} {
            set index 0
            foreach port [expr {$kind eq "input" ? $inputs : $outputs}] {
                set side [expr {$kind eq "input" ? "-from" : "-to"}]
                foreach {check delay} {setup max hold min} {
                    report_checks $side [get_ports $port] -path_delay $delay -group_path_count 1 -format json \
                        > $folder/${state}_${kind}_${index}_$check.json
                }
                incr index
            }
        }
    }

    # ---- Mean clock arrival -------------------------------------------------------
    # The port budgets count from the register nearest the mean tck arrival, so their window at the port moves
    # by it.
    set mean [mean_clock_arrival tck]
    set reference [lindex [at_mean_arrival tck] end]
    puts $summary [format "clock\ttck\t%.4f\t%s" $mean [get_full_name $reference]]
    close $summary

    read_sdc $unset
    close [open $folder/done w]
}
