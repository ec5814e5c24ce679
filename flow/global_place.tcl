# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source flow/setup.tcl
read_stage

set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- Read-data capture bands ----------------------------------------------------
# A macro's read data goes only to the capture registers of its wrapper, and the read leaves them about 1.2 ns. An
# exclusive region along each pin edge, from the keep-out out to 30 um plus one row, holds those registers in the
# rows that start within 30 um of the pins. Their data nets are kept free of buffers while the placer repairs, and
# freed again for the scan stitch, which takes the scan inputs off them.
set keepout    20.0
set band_reach [expr {30.0 + 3.78}]
set read_nets  {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name     [$macro getName]
    set box      [$macro getBBox]
    set captures {}
    foreach iterm [$macro getITerms] {
        if {![string match {?_DOUT*} [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {![[$inst getMaster] isSequential]} { error "$name: read data reaches [$inst getName], not a capture register" }
            lappend captures $inst
        }
        $net setDoNotTouch 1
        lappend read_nets $net
    }
    if {![llength $captures]} continue

    if {[$macro getOrient] eq "MX"} {
        set near [expr {[$box yMax] + round($keepout * $dbu)}]
        set far  [expr {[$box yMax] + round($band_reach * $dbu)}]
    } else {
        set far  [expr {[$box yMin] - round($band_reach * $dbu)}]
        set near [expr {[$box yMin] - round($keepout * $dbu)}]
    }
    set region [odb::dbRegion_create $block capture_$name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] [expr {min($near, $far)}] [$box xMax] [expr {max($near, $far)}]
    set group [odb::dbGroup_create $region capture_$name]
    foreach inst $captures { $group addInst $inst }
}

# The free area between the macros is about a fifth full, so the target density keeps the logic of each unit together
# rather than spreading it over the whole core.
global_placement -timing_driven -routability_driven -density 0.55
foreach net $read_nets { $net setDoNotTouch 0 }

estimate_parasitics -placement
report_worst_slack -max > $::env(FLOW_REPORTS)/global_place_slack.txt
report_tns >> $::env(FLOW_REPORTS)/global_place_slack.txt

write_stage
