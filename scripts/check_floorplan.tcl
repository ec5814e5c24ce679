# ==============================================================================
# check_floorplan.tcl : layout against the floorplan and scan targets
# ==============================================================================

source flow/setup.tcl

foreach file $lef_files { read_lef $file }
read_def $::env(CHECK_DEF)

set stage   $::env(CHECK_STAGE)
set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set dbu     [$block getDefUnits]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set passed  0
set failed  0

# ---- Targets ------------------------------------------------------------------
set utilisation_target  53.0
set utilisation_margin  3.0
set keepout_um          20.0
set capture_um          30.0
set spacing_um          40.0
set orientations        {R0 MX}
set macro_count         14
set top_signal_layer    Metal5
set top_supply_layer    TopMetal1
set chain_count         8
set chain_balance       0.02
set aspect_target       1.5
set aspect_tolerance    0.001
set power_file          [expr {[info exists ::env(CHECK_POWER)] ? $::env(CHECK_POWER) : "signoff/power.toml"}]
set edges {
    west  {clk rst_n me_*}
    east  {out_*}
    north {pclk presetn apb_* tck jtag_* test_mode scan_*}
}

proc report {ok name detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    incr ::[expr {$ok ? "passed" : "failed"}]
}

proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

# Gap between two boxes, edge to edge; 0 where they touch or overlap.
proc gap {a b} {
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], 0)}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax], 0)}]
    expr {max($dx, $dy)}
}

# True where two boxes share area.
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# ==============================================================================
# Macros
# ==============================================================================

set macros {}
set cells  {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

report [expr {[llength $macros] == $macro_count}] macro_count "[llength $macros] of $macro_count"

set bad {}
foreach inst $macros {
    if {[$inst getOrient] ni $orientations} { lappend bad "[$inst getName] [$inst getOrient]" }
}
report [expr {![llength $bad]}] macro_orientation [expr {[llength $bad] ? [join $bad ", "] : "all R0 or MX"}]

set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad [$inst getName]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] [$inst getPlacementStatus]" }
}
report [expr {![llength $bad]}] macro_legal [expr {[llength $bad] ? [join $bad ", "] : "inside the core and fixed"}]

set closest ""
set bad {}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set distance [gap [$first getBBox] [$second getBBox]]
        if {$closest eq "" || $distance < $closest} { set closest $distance }
        if {$distance < $spacing_um * $dbu} { lappend bad "[$first getName] [$second getName] [um $distance]" }
    }
}
report [expr {![llength $bad]}] macro_spacing [expr {[llength $bad] ? [join $bad ", "] : "closest [um $closest] um"}]

# ---- Keep-outs ----------------------------------------------------------------
# No row may enter a keep-out, and once placed no cell either.
set keepout [expr {round($keepout_um * $dbu)}]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set zone [odb::Rect x [expr {[$box xMin] - $keepout + 1}] [expr {[$box yMin] - $keepout + 1}] \
                          [expr {[$box xMax] + $keepout - 1}] [expr {[$box yMax] + $keepout - 1}]]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $zone]} { lappend bad "[$row getName] by [$inst getName]" }
    }
    if {$stage eq "placed"} {
        foreach cell $cells {
            if {[$cell isPlaced] && [overlaps [$cell getBBox] $zone]} { lappend bad "[$cell getName] by [$inst getName]" }
        }
    }
}
report [expr {![llength $bad]}] macro_keepout [expr {[llength $bad] ? "[llength $bad] inside, such as [lindex $bad 0]" : "${keepout_um} um clear"}]

# ---- Read-data capture ----------------------------------------------------------
# Read data goes straight to capture registers whose rows start within 30 um of the macro's pin edge.
if {$stage eq "placed"} {
    set bad {}
    set farthest 0
    foreach inst $macros {
        set box  [$inst getBBox]
        set flip [expr {[$inst getOrient] eq "MX"}]
        foreach iterm [$inst getITerms] {
            if {![string match {?_DOUT*} [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set cell [$load getInst]
                set cell_box [$cell getBBox]
                set distance [expr {$flip ? [$cell_box yMin] - [$box yMax] : [$box yMin] - [$cell_box yMax]}]
                set farthest [expr {max($farthest, $distance)}]
                if {![regexp {^sg13g2_s?df} [[$cell getMaster] getName]]} {
                    lappend bad "[$net getName] reaches [[$cell getMaster] getName]"
                } elseif {$distance < 0} {
                    lappend bad "[$cell getName] behind the macro"
                } elseif {$distance > $capture_um * $dbu} {
                    lappend bad "[$cell getName] [um $distance] um"
                }
            }
        }
    }
    report [expr {![llength $bad]}] read_capture \
        [expr {[llength $bad] ? "[llength $bad] off, such as [lindex $bad 0]" : "farthest row starts [um $farthest] um from the pins"}]
}

# ==============================================================================
# Utilisation
# ==============================================================================

set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilisation [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
    report [expr {abs($utilisation - $utilisation_target) <= $utilisation_margin}] utilisation \
        [format "%.1f%% against %.0f%% +- %.0f" $utilisation $utilisation_target $utilisation_margin]
} else {
    puts [format "NOTE utilisation           %.1f%% placed" $utilisation]
}

# ==============================================================================
# Pins
# ==============================================================================

set bad {}
set layer_bad {}
set top_signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set want ""
    dict for {edge patterns} $edges {
        foreach pattern $patterns { if {$want eq "" && [string match $pattern $name]} { set want $edge } }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend bad "$name unplaced"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set box_rect $box
            set on {}
            if {[$box_rect xMin] <= [$die xMin]} { lappend on west }
            if {[$box_rect xMax] >= [$die xMax]} { lappend on east }
            if {[$box_rect yMax] >= [$die yMax]} { lappend on north }
            if {[$box_rect yMin] <= [$die yMin]} { lappend on south }
            if {$want ni $on} { lappend bad "$name on [expr {[llength $on] ? $on : {no edge}}], not [expr {$want eq {} ? {any} : $want}]" }
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} { lappend layer_bad "$name on [[$box getTechLayer] getName]" }
        }
    }
}
report [expr {![llength $bad]}] pin_edges [expr {[llength $bad] ? "[llength $bad] misplaced, such as [lindex $bad 0]" : "every port on its edge"}]

# ==============================================================================
# Routing layers
# ==============================================================================

# The flow's settings: every signal layer range ends at or below the top signal layer.
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach file [glob -nocomplain flow/*.tcl] {
    set text [read [set channel [open $file]]]
    close $channel
    foreach {match low high} [regexp -all -inline {set_routing_layers\s+-signal\s+(\w+)-(\w+)} $text] {
        set layer [$tech findLayer $high]
        if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_signal_level} { lappend layer_bad "$file routes signals to $high" }
    }
    foreach {match high} [regexp -all -inline {MAX_ROUTING_LAYER\)\s+(\w+)} $text] {
        set layer [$tech findLayer $high]
        if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_signal_level} { lappend layer_bad "$file routes signals to $high" }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $top_supply_level} {
                lappend layer_bad "[$net getName] on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}
report [expr {![llength $layer_bad]}] routing_layers \
    [expr {[llength $layer_bad] ? [join [lrange $layer_bad 0 3] ", "] : "signals to $top_signal_layer, supplies to $top_supply_layer"}]

# ==============================================================================
# Outline and power sources
# ==============================================================================

# The die is a 3:2 rectangle (requirements, outline), to 0.1%.
set die_ratio [expr {[$die dx] / double([$die dy])}]
report [expr {abs($die_ratio / $aspect_target - 1.0) <= $aspect_tolerance}] die_aspect \
    [format "%s x %s um, %.5f : 1 against %.1f : 1 +- %.1f%%" [um [$die dx]] [um [$die dy]] $die_ratio $aspect_target \
        [expr {100 * $aspect_tolerance}]]

# Every sign-off power source lies on a TopMetal1 strap of its own net. The grid is built after the floorplan, so
# the check runs on the placed layout.
proc strap_boxes {net_name layer_name} {
    set boxes {}
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { return {} }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

if {$stage eq "placed"} {
    set bad {}
    set count 0
    if {[catch {open $power_file} channel]} {
        lappend bad "$power_file can't be read"
    } else {
        set lines [split [read $channel] "\n"]
        close $channel
        foreach line $lines {
            if {![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net_name points]} {
                if {[regexp {sources} $line] && ![regexp {^\s*#} $line]} { lappend bad "unread line: $line" }
                continue
            }
            set found [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points]
            if {![llength $found]} { lappend bad "no points for $net_name" }
            foreach {match layer_name x y} $found {
                incr count
                set px [expr {round($x * $dbu)}]
                set py [expr {round($y * $dbu)}]
                set on 0
                foreach box [strap_boxes $net_name $layer_name] {
                    lassign $box x0 y0 x1 y1
                    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { set on 1; break }
                }
                if {$layer_name ne $top_supply_layer} { lappend bad "$net_name ($x, $y) on $layer_name, not $top_supply_layer" }
                if {!$on} { lappend bad "$net_name ($x, $y) is on no $layer_name strap of $net_name" }
            }
        }
    }
    if {!$count && ![llength $bad]} { lappend bad "no sources in $power_file" }
    report [expr {![llength $bad]}] power_sources \
        [expr {[llength $bad] ? "[llength $bad] off, such as [lindex $bad 0]" : "$count sources in $power_file, each on a $top_supply_layer strap of its net"}]
} else {
    puts "NOTE power_sources          the grid is built after the floorplan"
}

# ==============================================================================
# Scan chains
# ==============================================================================

# Chains run from scan_in[i] to scan_out[i] through the scan input of each flop and through lockup latches, and end
# on the test_mode gate before scan_out. Repair buffers may stand on any link, and functional loads share the flops'
# outputs.
proc next_link {net chain} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set buffered {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list end $bterm] }
            }
            foreach iterm [$net getITerms] {
                set pin    [[$iterm getMTerm] getName]
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} { return [list flop $inst] }
                if {[string match sg13g2_dll* $master] && $pin eq "D"} { return [list lockup $inst] }
                if {[string match sg13g2_buf* $master] && $pin eq "A"} { lappend buffered [[$inst findITerm X] getNet] }
                if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} { lappend buffered [[$inst findITerm X] getNet] }
            }
        }
        set nets $buffered
    }
    return {}
}

set scan_flops {}
foreach cell $cells {
    if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} { lappend scan_flops $cell }
}
if {$stage ne "placed"} {
    puts "NOTE scan_chains           chains are stitched after global placement"
} elseif {![llength $scan_flops]} {
    puts "NOTE scan_chains           no scan flops yet, so chains are not judged"
} else {
    set lengths {}
    set bad {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL"} { lappend bad "scan_in\[$chain\] missing"; continue }
        set net [$bterm getNet]
        set length 0
        set ended 0
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            lassign [next_link $net $chain] kind object
            if {$kind eq "end"} { set ended 1; break }
            if {$kind eq "flop"} { incr length }
            set net [expr {$kind eq "" ? "NULL" : [[$object findITerm Q] getNet]}]
        }
        if {!$ended} { lappend bad "chain $chain breaks after $length flops" }
        lappend lengths $length
    }
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set total    [tcl::mathop::+ {*}$lengths]
    if {$total != [llength $scan_flops]} { lappend bad "$total of [llength $scan_flops] scan flops on chains" }
    report [expr {![llength $bad]}] scan_chains [expr {[llength $bad] ? [join $bad ", "] : "$chain_count chains, $total flops"}]
    report [expr {$longest > 0 && ($longest - $shortest) <= $chain_balance * $longest}] scan_balance \
        "lengths $shortest to $longest"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
