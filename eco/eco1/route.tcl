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
# Fill on Metal2 to Metal5 leaves each guide of a changed net, with the largest space that fill keeps to other
# shapes as margin, so that the new wires never meet it and the redrawn fill keeps its spacing.
set margin [expr {round(1.0 * $dbu)}]
set channel [open $out_dir/guides.txt]
set guides {}
while {[gets $channel line] >= 0} {
    if {[llength $line] == 5 && [string is integer [lindex $line 0]]} {
        lassign $line x0 y0 x1 y1 layer
        if {$layer in {Metal2 Metal3 Metal4 Metal5}} {
            lappend guides [list $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                                        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
}
close $channel

set cut 0
set cut_areas [open $out_dir/cut_areas.tsv w]
foreach guide $guides { puts $cut_areas [join $guide \t] }
close $cut_areas
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { continue }
    set rect [$fill getRect]
    foreach guide $guides {
        lassign $guide name x0 y0 x1 y1
        if {$name eq $layer && [$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
            odb::dbFill_destroy $fill
            incr cut
            break
        }
    }
}
puts "fill shapes cut back: $cut"

# ---- Detailed route -------------------------------------------------------------
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -verbose 1
check_antennas -report_file $out_dir/antennas.txt

# ---- Fill redraw ----------------------------------------------------------------
# The flow's fill rules, one layer at a time over that layer's cut-back areas. Shapes in place, held wiring
# included, count as blockages.
set before [llength [$block getFills]]
foreach guide $guides {
    lassign $guide name x0 y0 x1 y1
    density_fill -rules $out_dir/fill_rules_$name.json \
        -area [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts "fill shapes redrawn: [expr {[llength [$block getFills]] - $before}]"

# ---- Routed nets --------------------------------------------------------------------
# The held wiring is dropped before the DEF is written, since some of its patches are too small for special
# wiring there. The splice takes only the changed nets, vias and fill from this DEF.
foreach swire $swires { odb::dbSWire_destroy $swire }
write_def $out_dir/scratch.def
