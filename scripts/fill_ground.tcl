# ==============================================================================
# fill_ground.tcl : metal fill redrawn as grounded wiring
# ==============================================================================

# The extractor builds its context from nets and skips fill objects. On a scratch copy, every fill shape becomes a
# box of a special ground net (FILL_GND), which the extractor counts as grounded metal beside the signal wires.
source flow/setup.tcl

foreach file $lef_files { read_lef $file }
read_def $::env(FILL_DEF)

set block [ord::get_db_block]
set fills [$block getFills]
if {![llength $fills]} { error "$::env(FILL_DEF): no metal fill" }

# ---- Ground net ---------------------------------------------------------------
set net [odb::dbNet_create $block FILL_GND]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]

# ---- Fill shapes --------------------------------------------------------------
set dbu [$block getDefUnits]
foreach fill $fills {
    set layer [$fill getTechLayer]
    set name  [$layer getName]
    set rect  [$fill getRect]
    odb::dbSBox_create $wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    if {![info exists count($name)]} {
        set count($name) 0
        set area($name)  0.0
    }
    incr count($name)
    set area($name) [expr {$area($name) + [$rect dx] / double($dbu) * [$rect dy] / double($dbu)}]
    odb::dbFill_destroy $fill
}
if {[llength [$block getFills]]} { error "fill objects left after the conversion" }

set channel [open $::env(FILL_SHAPES) w]
puts $channel "layer\tshapes\tarea_um2"
foreach name [lsort [array names count]] {
    puts $channel [format "%s\t%d\t%.1f" $name $count($name) $area($name)]
}
close $channel

write_def $::env(FILL_GROUNDED)
