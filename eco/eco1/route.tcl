# ==============================================================================
# route.tcl : eco1 edits and their routes on held wiring
# ==============================================================================

# The router rips up and moves neighbouring wires, clock trunks included, whatever their wire type. This scratch
# session therefore holds every unchanged net as special wiring, and only the nets of the fix are routed. The
# held nets get their regular wiring back when the changed nets are spliced into the release DEF.
source flow/setup.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(ECO_DEF)

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set dbu     [$block getDefUnits]
set out_dir $::env(ECO_OUT)

# ---- Edits ----------------------------------------------------------------------
# Every net that gains or loses a pin loses its wiring and is routed again, the group ties that give up a spare
# input among them.
set touched {}
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] action inst_name pin net_name
    if {$action ne "connect"} { error "edits: unknown action $action" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "edits: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "edits: no pin $inst_name/$pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    $iterm connect $net
    dict set touched $net_name 1
}
close $channel

set changed [open $out_dir/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $changed $name
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $changed

# ---- Held wiring ----------------------------------------------------------------
set shape  [odb::dbShape]
set swires {}
set held   0
set boxes  0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        lappend swires $swire
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                if {[$shape getTechVia] ne "NULL"} {
                    odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                }
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts [format "held nets %d as %d special shapes, %d nets to route" $held $boxes [dict size $touched]]

# ---- Global route ---------------------------------------------------------------
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $out_dir/congestion.rpt
write_guides $out_dir/guides.txt

# ---- Fill cut-back --------------------------------------------------------------
# The router may leave a guide's layer for the one next to it, so fill on every layer from Metal2 to Metal5 leaves
# each guide of a changed net, with the largest space that fill keeps to other shapes as margin.
set fill_layers {Metal2 Metal3 Metal4 Metal5}
set margin [expr {round(1.0 * $dbu)}]
set channel [open $out_dir/guides.txt]
set areas {}
while {[gets $channel line] >= 0} {
    if {[llength $line] == 5 && [string is integer [lindex $line 0]]} {
        lassign $line x0 y0 x1 y1 layer
        if {$layer in $fill_layers} {
            foreach name $fill_layers {
                lappend areas [list $name [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                                          [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
            }
        }
    }
}
close $channel

# Fill shapes of a layer that meet any of the boxes, found through a grid of 20 um cells
proc cut_fills {boxes} {
    set cell [expr {20 * $::dbu}]
    set grid {}
    foreach box $boxes {
        lassign $box name x0 y0 x1 y1
        for {set gx [expr {$x0 / $cell}]} {$gx <= $x1 / $cell} {incr gx} {
            for {set gy [expr {$y0 / $cell}]} {$gy <= $y1 / $cell} {incr gy} {
                dict lappend grid "$name,$gx,$gy" [list $x0 $y0 $x1 $y1]
            }
        }
    }
    set cut 0
    foreach fill [$::block getFills] {
        set layer [[$fill getTechLayer] getName]
        if {$layer ni $::fill_layers} { continue }
        set rect [$fill getRect]
        set hit 0
        for {set gx [expr {[$rect xMin] / $cell}]} {!$hit && $gx <= [$rect xMax] / $cell} {incr gx} {
            for {set gy [expr {[$rect yMin] / $cell}]} {!$hit && $gy <= [$rect yMax] / $cell} {incr gy} {
                if {![dict exists $grid "$layer,$gx,$gy"]} { continue }
                foreach box [dict get $grid "$layer,$gx,$gy"] {
                    lassign $box x0 y0 x1 y1
                    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            odb::dbFill_destroy $fill
            incr cut
        }
    }
    return $cut
}

puts "fill shapes cut back: [cut_fills $areas]"

# ---- Detailed route -------------------------------------------------------------
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -verbose 1
check_antennas -report_file $out_dir/antennas.txt

# ---- Fill clear of the new wires ----------------------------------------------------
# Fill that still lies within 1 um of a new wire or via on its layer goes too, wherever the router took the
# wire. A via counts with its whole outline on both of its layers.
set clear {}
set shape [odb::dbShape]
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { continue }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer ni $fill_layers} { continue }
            lappend clear [list $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}
puts "fill shapes cleared of new wires: [cut_fills $clear]"
set areas [concat $areas $clear]

set cut_areas [open $out_dir/cut_areas.tsv w]
foreach area $areas { puts $cut_areas [join $area \t] }
close $cut_areas

# ---- Fill redraw ----------------------------------------------------------------
# The flow's fill rules, one layer at a time over that layer's cut-back areas. Shapes in place, held wiring
# included, count as blockages.
set before [llength [$block getFills]]
foreach area $areas {
    lassign $area name x0 y0 x1 y1
    density_fill -rules $out_dir/fill_rules_$name.json \
        -area [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts "fill shapes redrawn: [expr {[llength [$block getFills]] - $before}]"

# ---- Routed nets --------------------------------------------------------------------
# The held wiring is dropped before the DEF is written, since some of its patches are too small for special
# wiring there. The splice takes only the changed nets, vias and fill from this DEF.
foreach swire $swires { odb::dbSWire_destroy $swire }
write_def $out_dir/scratch.def
