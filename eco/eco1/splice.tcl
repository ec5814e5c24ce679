# ==============================================================================
# splice.tcl : database of the spliced eco1 DEF
# ==============================================================================

source flow/setup.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(ECO_DEF)

set block [ord::get_db_block]

# ---- Supply pins ------------------------------------------------------------------
# A DEF gives the supply pins first, where the release database has them last, and the abstract lists pins in the
# database's order. They are made again at the end, shape for shape, so that the abstract equals the release's.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no supply pin $name" }
    set net     [$bterm getNet]
    set type    [$bterm getSigType]
    set io      [$bterm getIoType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType $io
    if {$special} { $bterm setSpecial }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        }
        $bpin setPlacementStatus $status
    }
}

# ---- dont_touch -------------------------------------------------------------------
# Set again on every cell and net that held it in the release, the spares that the fix uses among them.
set counts {inst 0 net 0}
set channel [open $::env(ECO_DONT_TOUCH)]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "dont_touch: no $kind $name in the spliced layout" }
    $object setDoNotTouch 1
    dict incr counts $kind
}
close $channel

set record [open $::env(ECO_REPORTS)/eco1_splice.txt a]
puts $record [format "dont_touch_cells     %d" [dict get $counts inst]]
puts $record [format "dont_touch_nets      %d" [dict get $counts net]]
close $record

write_db $::env(ECO_OUTPUT)
