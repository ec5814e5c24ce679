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

# ---- Tie cells ----------------------------------------------------------------
# The repairs give each tied macro pin a tie cell of its own and carry the RESET_B tie of the registers without
# reset on a tree of about 1,100 buffers. Both are rebuilt as one tie for every group of up to eight nearby loads,
# the library's fanout limit, and the new nets are marked untouchable so that later repairs do not split them.
set block [ord::get_db_block]
set db    [ord::get_db]

proc constant_loads {net level} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
        if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch] &&
            [set next [[$inst findITerm $output] getNet]] ne "NULL" && [llength [$next getBTerms]] == 0} {
            lappend ::constant_cells $inst
            lappend ::constant_nets $next
            constant_loads $next [expr {$output eq "Y" ? !$level : $level}]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict lappend ::constant_items $level [list $x $y $iterm]
    }
}

# A group that spans more than 80 um is halved again, to keep long constant wires off the reset pins.
proc tie_groups {items size reach} {
    set groups {}
    foreach group [bisect $items $size] {
        set xs {}
        set ys {}
        foreach item $group {
            lappend xs [lindex $item 0]
            lappend ys [lindex $item 1]
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $reach && [llength $group] > 1} {
            set groups [concat $groups [tie_groups $group [expr {([llength $group] + 1) / 2}] $reach]]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

set constant_cells {}
set constant_nets  {}
set constant_items {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    lappend constant_cells $inst
    lappend constant_nets $net
    constant_loads $net [expr {$master eq "sg13g2_tiehi"}]
}
foreach inst $constant_cells { odb::dbInst_destroy $inst }
foreach net $constant_nets { odb::dbNet_destroy $net }

set tie_count  0
set load_count 0
dict for {level items} $constant_items {
    set master [$db findMaster [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set pin    [expr {$level ? "L_HI" : "L_LO"}]
    foreach group [tie_groups $items 8 [expr {80 * [$block getDefUnits]}]] {
        set x 0
        set y 0
        foreach item $group {
            set x [expr {$x + [lindex $item 0]}]
            set y [expr {$y + [lindex $item 1]}]
        }
        set name [expr {$level ? "tie_high" : "tie_low"}]_$tie_count
        set tie  [odb::dbInst_create $block $master $name]
        set net  [odb::dbNet_create $block ${name}_net]
        $tie setLocation [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
        $tie setPlacementStatus PLACED
        [$tie findITerm $pin] connect $net
        foreach item $group { [lindex $item 2] connect $net }
        $net setDoNotTouch 1
        incr tie_count
        incr load_count [llength $group]
    }
}
puts [format "tie cells: %d cells removed, %d ties for %d loads" [llength $constant_cells] $tie_count $load_count]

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
