# ==============================================================================
# spares.tcl : spare cell groups for metal-only fixes
# ==============================================================================

source flow/setup.tcl
read_stage

set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDefUnits]

proc dbu {value} { expr {round($value * $::dbu)} }
proc um {value} { expr {$value / double($::dbu)} }

# ==============================================================================
# Group
# ==============================================================================

# ---- Mix ----------------------------------------------------------------------
# Three rows of about 31 um. Every input is tied low, by tie cells of the group's own, eight loads a tie at most.
set group_rows {
    {{flop sg13g2_sdfrbpq_1 0} {gate sg13g2_slgcp_1 0} {tie sg13g2_tielo 0} {tie sg13g2_tielo 1}}
    {{flop sg13g2_sdfrbpq_1 1} {mux2 sg13g2_mux2_1 0} {xor2 sg13g2_xor2_1 0} {tie sg13g2_tielo 2}
     {tie sg13g2_tielo 3}}
    {{buf8 sg13g2_buf_8 0} {buf2 sg13g2_buf_2 0} {inv sg13g2_inv_2 0} {inv sg13g2_inv_2 1} {nand2 sg13g2_nand2_2 0}
     {nand2 sg13g2_nand2_2 1} {nor2 sg13g2_nor2_2 0} {nor2 sg13g2_nor2_2 1} {aoi21 sg13g2_a21oi_1 0}
     {oai21 sg13g2_o21ai_1 0} {tie sg13g2_tielo 4}}
}
set tie_fanout 8

set site_width 0.48
set row_height 3.78
set group_width 0.0
set group_area  0.0
foreach row $group_rows {
    set width 0.0
    foreach item $row {
        set master [$db findMaster [lindex $item 1]]
        set width [expr {$width + [um [$master getWidth]]}]
        set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# ---- Count and tiles ------------------------------------------------------------
# Spares take about 2% of the placed standard-cell area. The die is cut into square tiles, and each tile that holds
# logic gets its share of the groups by cell area, at least one, so a group lies within reach of every cell.
set area_share 0.02
set tile       375.0
set reach      400.0

set items {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend tiles [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] [list $x $y $area]
    set logic_area [expr {$logic_area + $area}]
}
set group_count [expr {int(ceil($area_share * $logic_area / $group_area))}]
set area_per_group [expr {$logic_area / $group_count}]

# ==============================================================================
# Keep-out zones
# ==============================================================================

# The capture rows lie within 30 um of each PF bank's pin edge, beyond its 20 um keep-out, and the channel between
# PF4 and PF5 is the worst spot of the global route at both ends. Boxes are {x0 y0 x1 y1} in um.
set zones {}
foreach inst [$block getInsts] {
    if {![regexp {^u_pf_rmw_(\d+)\.} [$inst getName] -> bank]} continue
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pf_box($bank) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set pin_y 0.0
    set pins  0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pins
    }
    lassign $pf_box($bank) x0 y0 x1 y1
    if {$pin_y / $pins > ([$box yMin] + [$box yMax]) / 2.0} {
        lappend zones [list [expr {$x0 - 20}] $y1 [expr {$x1 + 20}] [expr {$y1 + 50}]]
    } else {
        lappend zones [list [expr {$x0 - 20}] [expr {$y0 - 50}] [expr {$x1 + 20}] $y0]
    }
}
lappend zones [list [lindex $pf_box(4) 2] [expr {min([lindex $pf_box(4) 1], [lindex $pf_box(5) 1]) - 60}] \
                    [lindex $pf_box(5) 0] [expr {max([lindex $pf_box(4) 3], [lindex $pf_box(5) 3]) + 60}]]

# The ME front end beside the west ports holds the ME port registers on their short clock branch and the hold
# cells of the ME inputs, so it stays clear for 250 um into the core and 60 um beyond the ports.
set port_y {}
foreach bterm [$block getBTerms] {
    if {![string match me_* [$bterm getName]] && [$bterm getName] ne "clk"} continue
    set box [$bterm getBBox]
    lappend port_y [um [$box yMin]] [um [$box yMax]]
}
set core [$block getCoreArea]
lappend zones [list [um [$core xMin]] [expr {[tcl::mathfunc::min {*}$port_y] - 60}] \
                    [expr {[um [$core xMin]] + 250}] [expr {[tcl::mathfunc::max {*}$port_y] + 60}]]

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend zones [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend zones [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ---- Rows ---------------------------------------------------------------------
# Row segments by their lower edge, in um: {x0 x1 orientation}.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}

proc row_at {y x0 x1} {
    set key [dbu $y]
    if {![dict exists $::rows $key]} { return "" }
    foreach segment [dict get $::rows $key] {
        lassign $segment a0 a1 orient
        if {$a0 <= $x0 + 1e-6 && $x1 <= $a1 + 1e-6} { return $orient }
    }
    return ""
}

# ==============================================================================
# Group places
# ==============================================================================

# ---- Parts of the logic -------------------------------------------------------
# Within a tile, recursive bisection along the longer side, cut at the share of the cell area that each half's
# groups take.
proc centre {items} {
    set x 0.0
    set y 0.0
    set area 0.0
    foreach item $items {
        lassign $item ix iy ia
        set x [expr {$x + $ix * $ia}]
        set y [expr {$y + $iy * $ia}]
        set area [expr {$area + $ia}]
    }
    return [list [expr {$x / $area}] [expr {$y / $area}] $area]
}

proc parts {items count} {
    if {$count <= 1 || [llength $items] < 2} { return [list $items] }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set low    [expr {$count / 2}]
    set total  [lindex [centre $items] 2]
    set target [expr {$total * $low / double($count)}]
    set sum 0.0
    set cut 0
    foreach item $sorted {
        set sum [expr {$sum + [lindex $item 2]}]
        incr cut
        if {$sum >= $target} break
    }
    set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
    return [concat [parts [lrange $sorted 0 [expr {$cut - 1}]] $low] \
                   [parts [lrange $sorted $cut end] [expr {$count - $low}]]]
}

set targets {}
foreach key [lsort -dictionary [dict keys $tiles]] {
    set cells [dict get $tiles $key]
    set count [expr {max(1, round([lindex [centre $cells] 2] / $area_per_group))}]
    foreach part [parts $cells $count] {
        lappend targets [lrange [centre $part] 0 1]
    }
}

# ---- Legal places -------------------------------------------------------------
# Each group takes the free footprint nearest its part's centre: whole rows under it, no zone, no macro, and 10 um
# from the groups before it. Cells already placed there are moved by the legaliser.
set offsets {}
for {set i -40} {$i <= 40} {incr i} {
    for {set j -50} {$j <= 50} {incr j} {
        set dx [expr {$i * 10 * $site_width}]
        set dy [expr {$j * $row_height}]
        lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set placed_groups {}
set group_boxes   {}
foreach target $targets {
    lassign $target tx ty
    set x_base [expr {$core_x0 + round(($tx - $group_width / 2 - $core_x0) / $site_width) * $site_width}]
    set y_base [expr {$core_y0 + round(($ty - $group_height / 2 - $core_y0) / $row_height) * $row_height}]
    set found ""
    foreach offset $offsets {
        lassign $offset distance dx dy
        set x0 [expr {$x_base + $dx}]
        set y0 [expr {$y_base + $dy}]
        set box [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]
        if {[overlaps $box $zones]} continue
        lassign $box bx0 by0 bx1 by1
        if {[overlaps [list [expr {$bx0 - 10}] [expr {$by0 - 10}] [expr {$bx1 + 10}] [expr {$by1 + 10}]] $group_boxes]} {
            continue
        }
        set orients {}
        for {set r 0} {$r < [llength $group_rows]} {incr r} {
            set orient [row_at [expr {$y0 + $r * $row_height}] $x0 [expr {$x0 + $group_width}]]
            if {$orient eq ""} break
            lappend orients $orient
        }
        if {[llength $orients] != [llength $group_rows]} continue
        set found [list $x0 $y0 $orients]
        break
    }
    if {$found eq ""} { error "no place for a spare group near [format {%.1f %.1f} $tx $ty]" }
    lappend placed_groups $found
    lappend group_boxes [list [lindex $found 0] [lindex $found 1] [expr {[lindex $found 0] + $group_width}] \
                            [expr {[lindex $found 1] + $group_height}]]
}

# ==============================================================================
# Cells
# ==============================================================================

set record_groups [open $reports/spare_groups.tsv w]
puts $record_groups "group\tx_um\ty_um"
set group 0
set cell_count 0
foreach found $placed_groups {
    lassign $found x0 y0 orients
    set inputs      {}
    set untouchable {}
    set r 0
    foreach row $group_rows {
        set x $x0
        set y [expr {$y0 + $r * $row_height}]
        foreach item $row {
            lassign $item kind cell index
            set master [$db findMaster $cell]
            set name   [expr {$kind eq "tie" ? "spare_${group}_tie_$index" : "spare_${group}_${kind}_$index"}]
            set inst   [odb::dbInst_create $block $master $name]
            $inst setOrient [lindex $orients $r]
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            if {$kind ne "tie"} {
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                        lappend inputs [$inst findITerm [$mterm getName]]
                    }
                }
            }
            if {$kind ne "flop"} { lappend untouchable $inst }
            set x [expr {$x + [um [$master getWidth]]}]
            incr cell_count
        }
        incr r
    }

    # ---- Ties -------------------------------------------------------------------
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set tie [$block findInst spare_${group}_tie_$tie_index]
        if {$tie eq "NULL"} { error "spare group $group needs more than $tie_index ties" }
        set net [odb::dbNet_create $block spare_${group}_low_$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
        $net setDoNotTouch 1
        incr tie_index
    }
    if {[$block findInst spare_${group}_tie_$tie_index] ne "NULL"} { error "spare group $group has an unused tie" }

    # Flip-flops stay free of dont_touch, which would stop the tree builder.
    foreach inst $untouchable { $inst setDoNotTouch 1 }

    puts $record_groups [format "%d\t%.2f\t%.2f" $group [expr {$x0 + $group_width / 2}] [expr {$y0 + $group_height / 2}]]
    incr group
}
close $record_groups

# ---- Legal placement ----------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/spares_placement_faults.txt
global_connect

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
report_worst_slack -max > $reports/spares_slack.txt
report_tns             >> $reports/spares_slack.txt

set record [open $reports/spares.txt w]
puts $record [format "logic_area_um2       %.1f" $logic_area]
puts $record [format "group_area_um2       %.1f" $group_area]
puts $record [format "group_size_um        %.2f x %.2f" $group_width $group_height]
puts $record [format "groups_by_area       %d" $group_count]
puts $record [format "groups               %d" [llength $placed_groups]]
puts $record [format "spare_cells          %d" $cell_count]
puts $record [format "spare_area_pct       %.2f" [expr {100 * $group_area * [llength $placed_groups] / $logic_area}]]
puts $record [format "tile_um              %.1f" $tile]
puts $record [format "reach_um             %.1f" $reach]
close $record

write_stage $::env(FLOW_DEF)
