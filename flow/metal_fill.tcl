# ==============================================================================
# metal_fill.tcl : metal fill after the last routing stage
# ==============================================================================

source flow/setup.tcl
read_stage

set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set dbu     [$block getDefUnits]
set die     [$block getDieArea]

# ---- Fill ---------------------------------------------------------------------
# The fill command lays each layer's shapes on a grid of its own pitch from the corner of the area it is given.
# Metal1 first goes into the rows of filler cells: a 2 um shape on the 3.78 um row pitch, started 0.86 um above
# the row edge, clears both rails by 0.64 and 0.70 um. The other layers, and Metal1 outside the rows, follow the
# project's rules file on the whole die. Shapes already placed count as blockages for later passes.
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set row_start [expr {0.22 + 0.64}]
density_fill -rules flow/fill_rules_rows.json -area [list 0 $row_start $die_x $die_y]
density_fill -rules flow/fill_rules.json -area [list 0 0 $die_x $die_y]

# ---- Keep-outs ----------------------------------------------------------------
# Fill leaves the block's pins and their first microns of access, and the TopMetal1 straps around the chip's supply
# taps, where TopVia2 lands from above.
set keepouts {}
set pin_space [expr {round(5.0 * $dbu)}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend keepouts [list * [expr {[$box xMin] - $pin_space}] [expr {[$box yMin] - $pin_space}] \
                                     [expr {[$box xMax] + $pin_space}] [expr {[$box yMax] + $pin_space}]]
        }
    }
}
set die_width  [$die dx]
set die_height [$die dy]
set tap_half   [expr {round(25.0 * $dbu)}]
for {set i 0} {$i < 5} {incr i} {
    set x [expr {(2 * $i + 1) * $die_width / 10}]
    set y [expr {$die_height / 2}]
    lappend keepouts [list TopMetal1 [expr {$x - 10 * $dbu - $tap_half}] [expr {$y - $tap_half}] \
                                     [expr {$x + 10 * $dbu + $tap_half}] [expr {$y + $tap_half}]]
}

# The rules' space to the outline, which the fill command leaves to the caller
set channel [open flow/fill_rules.json]
set rules [read $channel]
close $channel
set pairs [regexp -all -inline {"name": "(\w+)", "space_to_outline": ([0-9.]+)} $rules]
if {[llength $pairs] != 18} { error "flow/fill_rules.json: expected six layers with a space to the outline" }
foreach {all name space} $pairs {
    set outline_space($name) [expr {round($space * $dbu)}]
}

set removed 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect  [$fill getRect]
    set space $outline_space($layer)
    if {[$rect xMin] < [$die xMin] + $space || [$rect yMin] < [$die yMin] + $space ||
        [$rect xMax] > [$die xMax] - $space || [$rect yMax] > [$die yMax] - $space} {
        odb::dbFill_destroy $fill
        incr removed
        continue
    }
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {$name ne "*" && $name ne $layer} { continue }
        if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
            odb::dbFill_destroy $fill
            incr removed
            break
        }
    }
}

# ---- Clock keep-out -----------------------------------------------------------
# Fill beside and over the clock tree loads its branches unevenly and moves skew; measured with the fill as
# grounded metal at 1 um spacing it added 8% to the clock nets and 0.12 ns to the ME branch. No fill stands within
# clock_space of a clock wire on the wire's own layer, nor within clock_cover of it on the layers above and below.
set clock_space [expr {round(2.0 * $dbu)}]
set clock_cover [expr {round(1.0 * $dbu)}]
set bucket      [expr {round(20.0 * $dbu)}]
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Fill shapes by layer and 20 um bucket
set fills_by_bucket [dict create]
foreach fill [$block getFills] {
    set rect  [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    for {set bx [expr {[$rect xMin] / $bucket}]} {$bx <= [$rect xMax] / $bucket} {incr bx} {
        for {set by [expr {[$rect yMin] / $bucket}]} {$by <= [$rect yMax] / $bucket} {incr by} {
            dict lappend fills_by_bucket $layer,$bx,$by $fill
        }
    }
}

proc clear_fill {layer x0 y0 x1 y1} {
    upvar #0 fills_by_bucket fills bucket bucket gone gone
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            if {![dict exists $fills $layer,$bx,$by]} { continue }
            foreach fill [dict get $fills $layer,$bx,$by] {
                if {[info exists gone($fill)]} { continue }
                set rect [$fill getRect]
                if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
                    set gone($fill) 1
                }
            }
        }
    }
}

array set gone {}
set clock_nets 0
set shape [odb::dbShape]
set itr   [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    incr clock_nets
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} { continue }
        set layer [[$shape getTechLayer] getName]
        set index [lsearch $routing_layers $layer]
        if {$index < 0} { continue }
        set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
        clear_fill $layer [expr {$x0 - $clock_space}] [expr {$y0 - $clock_space}] \
                          [expr {$x1 + $clock_space}] [expr {$y1 + $clock_space}]
        foreach other [list [lindex $routing_layers [expr {$index - 1}]] [lindex $routing_layers [expr {$index + 1}]]] {
            if {$other eq ""} { continue }
            clear_fill $other [expr {$x0 - $clock_cover}] [expr {$y0 - $clock_cover}] \
                              [expr {$x1 + $clock_cover}] [expr {$y1 + $clock_cover}]
        }
    }
}
set clock_removed [array size gone]
foreach fill [array names gone] { odb::dbFill_destroy $fill }
if {$clock_nets == 0} { error "no routed clock net found for the clock keep-out" }

# ---- Report -------------------------------------------------------------------
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach name $layers {
    set count($name) 0
    set area($name)  0.0
}
foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    if {![info exists count($name)]} { error "metal fill on $name, which the rules do not name" }
    set rect [$fill getRect]
    incr count($name)
    set area($name) [expr {$area($name) + [$rect dx] / double($dbu) * [$rect dy] / double($dbu)}]
}
if {$count(TopMetal2) != 0} { error "metal fill on TopMetal2, which is the chip's layer" }

set die_area [expr {$die_width / double($dbu) * $die_height / double($dbu)}]
set channel [open $reports/metal_fill.txt w]
puts $channel [format "%-10s %9s %14s %9s" layer shapes "area um2" "of die"]
foreach name $layers {
    puts $channel [format "%-10s %9d %14.1f %8.2f%%" $name $count($name) $area($name) \
        [expr {100.0 * $area($name) / $die_area}]]
}
puts $channel "removed at the outline and keep-outs: $removed"
puts $channel "removed beside and over $clock_nets clock nets: $clock_removed"
close $channel

write_stage [expr {[info exists ::env(FLOW_DEF)] ? $::env(FLOW_DEF) : ""}]
