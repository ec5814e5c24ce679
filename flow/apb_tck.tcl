# ==============================================================================
# apb_tck.tcl : tck's delay in front of the APB clock mux, for the APB outputs' hold in the scan modes
# ==============================================================================

# In the scan modes tck reaches the APB registers through pclk's mux and tree, and the APB outputs are timed
# against tck's mean arrival. The insertion trim shortens pclk's tree, which would leave those outputs short of
# hold at the fast corner. Delay cells at their port buffers would add to the functional clock-to-output arcs of
# apb_rdata and apb_slverr, so the delay goes in front of the mux's tck input instead, where only the scan modes see
# it. The worst hold slack of the APB outputs is timed here at the fast corner on the extraction, one session for
# the corner, and the chain of delay cells that brings it nearest the margin without passing it short is added.
# Registers that the added delay leaves short of hold elsewhere are found by the hold endpoints of the next stage.
source flow/setup.tcl
set reports $::env(FLOW_REPORTS)
set mode    scan_shift
set margin  0.05

foreach file $fast_libs { read_liberty $file }
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use_cells
read_spef $::env(FLOW_SPEF)_fast.spef

proc apb_hold {} {
    set worst ""
    foreach port [get_ports -filter "direction == output" apb_*] {
        foreach path [find_timing_paths -path_delay min -to $port -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "no APB output is timed in the $::mode mode" }
    return $worst
}

# The mux that pclk drives, and its other data input
set block [ord::get_db_block]
set pclk_net [[$block findBTerm pclk] getNet]
set mux ""
foreach iterm [$pclk_net getITerms] {
    if {[string match sg13g2_mux* [[[$iterm getInst] getMaster] getName]]} { set mux [$iterm getInst] }
}
if {$mux eq ""} { error "pclk reaches no clock mux" }
set tck_pin ""
foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "S" || [$iterm getNet] eq $pclk_net} continue
    set tck_pin "[$mux getName]/[[$iterm getMTerm] getName]"
}

set start [apb_hold]
set need  [expr {$margin - $start}]
set chain {}
set added 0.0
remove_fillers
global_route -start_incremental
if {$need > 0} {
    estimate_parasitics -placement
    set before [get_property [get_pins $tck_pin] arrival_max_rise]
    set microns [$block getDbUnitsPerMicron]
    lassign [$mux getLocation] x y
    set location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
    proc chain_delay {cells} {
        global tck_pin location before
        set pin $tck_pin
        set names {}
        foreach cell $cells {
            set new [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
                -buffer_name apb_tck -net_name apb_tck]
            lappend names [get_full_name $new]
            set pin [get_full_name $new]/A
        }
        estimate_parasitics -placement
        set delay [expr {[get_property [get_pins $tck_pin] arrival_max_rise] - $before}]
        return [list $delay $names]
    }
    proc take_out_chain {names} {
        foreach name $names {
            set inst [[ord::get_db_block] findInst $name]
            set out [[$inst findITerm X] getNet]
            set in  [[$inst findITerm A] getNet]
            foreach iterm [$out getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm disconnect
                $iterm connect $in
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        }
        estimate_parasitics -placement
    }
    set best {}
    set best_error ""
    foreach cells {{sg13g2_buf_1} {sg13g2_buf_2} {sg13g2_dlygate4sd1_1} {sg13g2_dlygate4sd1_1 sg13g2_buf_1}
                   {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1} {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
                   {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}} {
        lassign [chain_delay $cells] delay names
        take_out_chain $names
        if {$delay < $need} continue
        if {$best_error eq "" || $delay - $need < $best_error} {
            set best $cells
            set best_error [expr {$delay - $need}]
        }
    }
    if {![llength $best]} { error "no chain of delay cells gives the APB outputs $need ns at $tck_pin" }
    lassign [chain_delay $best] added names
    set chain $best
}

set record [open $reports/apb_tck.txt w]
puts $record [format "mode                 %s, fast corner" $mode]
puts $record [format "pin                  %s" $tck_pin]
puts $record [format "apb_hold_before_ns   %.4f" $start]
puts $record [format "delay_needed_ns      %.4f" [expr {max($need, 0)}]]
puts $record [format "chain                %s" [expr {[llength $chain] ? [join $chain ,] : "none"}]]
puts $record [format "delay_added_ns       %.4f (placement estimate)" $added]
close $record

detailed_placement
global_connect
global_route -end_incremental
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
detailed_route -output_drc $reports/apb_tck_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/apb_tck_placement_faults.txt
write_stage $::env(FLOW_DEF)
