# ==============================================================================
# floorplan.tcl : die, rows, tracks, macros and pins
# ==============================================================================

source flow/setup.tcl

read_libraries
foreach file $lef_files { read_lef $file }
read_verilog $::env(FLOW_NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} { expr {$value / double($::dbu)} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# ==============================================================================
# Outline
# ==============================================================================

# ---- Plan dimensions ----------------------------------------------------------
set utilisation      0.53
set aspect           1.5
set site_width       0.48
set row_height       3.78
set margin_x         10.08
set margin_y_min     3.78
set macro_keepout    20.0
set macro_spacing    40.0
set north_strip      180.0
set east_strip       215.0
set rmw_channel      120.0
set wb_channel       144.0
set central_band_min 300.0

# ---- Areas --------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set pf_macros  {}
set wb_macros  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    set name [$inst getName]
    if {[regexp {u_pf_rmw_(\d+)\W} $name -> bank]} {
        dict set pf_macros $bank $inst
    } elseif {[regexp {u_wb_port_(\d+)\W.*u_ram_(\d+)\W} $name -> pass half]} {
        dict set wb_macros $pass $half $inst
    } else {
        error "macro $name is not in the floorplan"
    }
}
if {[dict size $pf_macros] != 8 || [llength [dict keys $wb_macros]] != 3} {
    error "expected 8 PF banks and 3 WB pairs, found [dict size $pf_macros] and [llength [dict keys $wb_macros]]"
}

set pf_master [[dict get $pf_macros 0] getMaster]
set wb_master [[dict get $wb_macros 1 0] getMaster]
set pf_width  [um [$pf_master getWidth]]
set pf_height [um [$pf_master getHeight]]
set wb_width  [um [$wb_master getWidth]]
set wb_height [um [$wb_master getHeight]]

# ---- Core size ----------------------------------------------------------------
# The core holds the cells and macros at the starting utilisation, and grows where the macro plan needs more.
set core_area      [expr {($cell_area + $macro_area) / $utilisation}]
set height_by_area [expr {sqrt($core_area / $aspect)}]
set height_by_wb   [expr {6 * $wb_height + 3 * $wb_channel + 2 * $macro_spacing}]
set height_by_pf   [expr {$north_strip + 4 * $pf_height + 2 * $rmw_channel + $central_band_min}]
set width_by_plan  [expr {2 * $pf_width + $wb_width + $east_strip + 2 * $macro_spacing}]
set core_height    [tcl::mathfunc::max $height_by_area $height_by_wb $height_by_pf [expr {$width_by_plan / $aspect}]]
set core_height    [snap_up $core_height $row_height]
set core_width     [snap_up [expr {$aspect * $core_height}] $site_width]

# The die is a 3:2 rectangle around the core: its height follows from its width, and the core stands in it on
# the rows' own grid (whole rows from the die's origin), with what is left split as evenly as that grid allows.
set die_x1  [expr {$core_width + 2 * $margin_x}]
set die_y1  [expr {round(100 * $die_x1 / $aspect) / 100.0}]
if {$die_y1 < $core_height + 2 * $margin_y_min} {
    error "a 3:2 die of [format %.2f $die_x1] um leaves less than $margin_y_min um above and below the core"
}
set core_x0 $margin_x
set core_y0 [expr {round(($die_y1 - $core_height) / 2 / $row_height) * $row_height}]
if {$core_y0 < $margin_y_min || $die_y1 - $core_y0 - $core_height < $margin_y_min} {
    error "a 3:2 die of [format %.2f $die_x1] um leaves less than $margin_y_min um above or below the core"
}
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ---- Tracks -------------------------------------------------------------------
# Tracks on the cells' own grid: 0.48 across and 0.42 up, from the die origin. The margins are whole sites and rows,
# so the core keeps that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ==============================================================================
# Macros
# ==============================================================================

# ---- Columns ------------------------------------------------------------------
# The PF pairs start at the west edge and the WB column ends at the east strip. What is left of the width is shared
# between the channel inside each PF pair and the one between the PF area and the WB column.
set wb_x          [snap_down [expr {$core_x1 - $east_strip - $wb_width}] $site_width]
set column_slack  [expr {$wb_x - $core_x0 - 2 * $pf_width}]
set pf_gap        [snap_down [expr {$column_slack / 2}] $site_width]
set pf_x(west)    $core_x0
set pf_x(east)    [expr {$core_x0 + $pf_width + $pf_gap}]

# ---- PF rows ------------------------------------------------------------------
# Pairs face each other across the RMW channels: PF0..PF3 around channel A at the south edge, PF4..PF7 around
# channel B under the north strip. Even banks take the west column.
set pf_y(0)  $core_y0
set pf_y(2)  [expr {$core_y0 + $pf_height + $rmw_channel}]
set pf_y(6)  [snap_down [expr {$core_y1 - $north_strip - $pf_height}] 0.01]
set pf_y(4)  [expr {$pf_y(6) - $rmw_channel - $pf_height}]
set pf_orient(0) MX
set pf_orient(2) R0
set pf_orient(4) MX
set pf_orient(6) R0

dict for {bank inst} $pf_macros {
    set row    [expr {$bank & ~1}]
    set column [expr {$bank % 2 ? "east" : "west"}]
    place_macro -macro_name [$inst getName] -location [list $pf_x($column) $pf_y($row)] -orientation $pf_orient($row)
}

# ---- WB column ----------------------------------------------------------------
# Each pass's two banks face each other across a 144 um channel, WB3 at the top next to the output stage. The pairs
# stand back to back with the rest of the height shared between the two gaps.
set wb_gap [expr {($core_height - 6 * $wb_height - 3 * $wb_channel) / 2}]
set top_y  [snap_down [expr {$core_y1 - $wb_height}] 0.01]
foreach pass {3 2 1} {
    set upper_y [expr {$top_y - (3 - $pass) * (2 * $wb_height + $wb_channel + $wb_gap)}]
    set lower_y [expr {$upper_y - $wb_channel - $wb_height}]
    set upper_y [snap_down $upper_y 0.01]
    set lower_y [snap_up [tcl::mathfunc::max $lower_y $core_y0] 0.01]
    place_macro -macro_name [[dict get $wb_macros $pass 0] getName] -location [list $wb_x $upper_y] -orientation R0
    place_macro -macro_name [[dict get $wb_macros $pass 1] getName] -location [list $wb_x $lower_y] -orientation MX
    set wb_channel_y($pass) [expr {$lower_y + $wb_height + $wb_channel / 2}]
}

# ---- Keep-outs ----------------------------------------------------------------
# Rows go from under each macro and its keep-out, and a hard blockage over the keep-out stops global placement there.
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    lappend macros $inst
    set box [$inst getBBox]
    set keepout [expr {round($macro_keepout * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $keepout, [[$block getCoreArea] xMin])}] \
        [expr {max([$box yMin] - $keepout, [[$block getCoreArea] yMin])}] \
        [expr {min([$box xMax] + $keepout, [[$block getCoreArea] xMax])}] \
        [expr {min([$box yMax] + $keepout, [[$block getCoreArea] yMax])}]
}

# ---- Narrow channels ----------------------------------------------------------
# Where two macros leave less than 40 um between their keep-outs, the whole channel is blocked, so that no cell is
# stranded in a sliver that the router cannot reach.
set narrow [expr {round(($macro_spacing + 2 * $macro_keepout) * $dbu)}]
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set x_lo [expr {max([$a xMin], [$b xMin])}]
        set x_hi [expr {min([$a xMax], [$b xMax])}]
        set y_lo [expr {max([$a yMin], [$b yMin])}]
        set y_hi [expr {min([$a yMax], [$b yMax])}]
        if {$x_lo < $x_hi && $y_hi < $y_lo && $y_lo - $y_hi < $narrow} {
            odb::dbBlockage_create $block $x_lo $y_hi $x_hi $y_lo
        } elseif {$y_lo < $y_hi && $x_hi < $x_lo && $x_lo - $x_hi < $narrow} {
            odb::dbBlockage_create $block $x_hi $y_lo $x_lo $y_hi
        }
    }
}

# ==============================================================================
# Pins
# ==============================================================================

# ---- Pins of release 1.4 ------------------------------------------------------
# The chip takes release 2.0 in place of release 1.4, so every signal pin keeps the layer and shape that release
# 1.4's abstract gives it. Those pins were placed in the edge groups below: the motion-estimator streams and the
# core clock at mid-height of the west edge, the output stream level with the WB3 channel on the east edge, and
# APB, TAP and scan above the north strip.
set pin_reference views/release_1.4/myrtle_vfi.lef
set reference [open $pin_reference]
set pin_shapes {}
set pin ""
while {[gets $reference line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {USE (POWER|GROUND) ;} $line]} {
        set pin ""
    } elseif {[regexp {^  END (\S+)} $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {LAYER (\S+) ;} $line -> layer]} {
        set pin_layer $layer
    } elseif {$pin ne "" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        if {[dict exists $pin_shapes $pin]} { error "$pin_reference: signal pin $pin has more than one shape" }
        dict set pin_shapes $pin [list $pin_layer $x0 $y0 $x1 $y1]
    }
}
close $reference

foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $pin_shapes $name]} { error "port $name has no pin in $pin_reference" }
    lassign [dict get $pin_shapes $name] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
}

# ==============================================================================
# Record
# ==============================================================================

set record [open $::env(FLOW_REPORTS)/floorplan.txt w]
puts $record [format "cell_area_um2        %.1f" $cell_area]
puts $record [format "macro_area_um2       %.1f" $macro_area]
puts $record [format "height_by_area_um    %.2f" $height_by_area]
puts $record [format "height_by_wb_um      %.2f" $height_by_wb]
puts $record [format "height_by_pf_um      %.2f" $height_by_pf]
puts $record [format "width_by_plan_um     %.2f" $width_by_plan]
puts $record [format "core_um              %.2f x %.2f" $core_width $core_height]
puts $record [format "die_um               %.2f x %.2f" $die_x1 $die_y1]
puts $record [format "die_aspect           %.5f" [expr {$die_x1 / $die_y1}]]
puts $record [format "core_origin_um       %.2f %.2f" $core_x0 $core_y0]
puts $record [format "utilisation_pct      %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $record [format "pf_gap_um            %.2f" $pf_gap]
puts $record [format "wb_gap_um            %.2f" $wb_gap]
puts $record [format "central_band_um      %.2f" [expr {$pf_y(4) - $pf_y(2) - $pf_height}]]
close $record

write_stage $::env(FLOW_DEF)
