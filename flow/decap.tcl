# ==============================================================================
# decap.tcl : decoupling capacitance before detailed route
# ==============================================================================

source flow/setup.tcl
read_stage

set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]

proc um {value} { expr {$value / double($::dbu)} }

# ==============================================================================
# Bins and classes
# ==============================================================================

# Each bin of 84 sites by 10 rows takes a class, and each class fills a share of the bin's free sites with decap.
# Every share leaves at least 40% of the free sites to the ECO stages' setup and hold cells.
set bin_x 40.32
set bin_y 37.8
set shares {keepout 0.0 capped 0.15 base 0.3 clock 0.6 vote 0.6}

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set columns [expr {int(ceil(([um [$core xMax]] - $core_x0) / $bin_x))}]
set lines   [expr {int(ceil(([um [$core yMax]] - $core_y0) / $bin_y))}]

proc bin_of {x y} {
    list [expr {int(($x - $::core_x0) / $::bin_x)}] [expr {int(($y - $::core_y0) / $::bin_y)}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A class is set only where no class of higher rank holds the bin.
set ranks {base 0 clock 1 vote 2 capped 3 keepout 4}
set class {}
proc mark {bin name} {
    if {[dict exists $::class $bin] && [dict get $::ranks [dict get $::class $bin]] >= [dict get $::ranks $name]} return
    dict set ::class $bin $name
}

proc add {name key value} {
    upvar 1 $name table
    if {![dict exists $table $key]} { dict set table $key 0.0 }
    dict set table $key [expr {[dict get $table $key] + $value}]
}

proc mark_box {x0 y0 x1 y1 name} {
    lassign [bin_of $x0 $y0] i0 j0
    lassign [bin_of [expr {$x1 - 1e-3}] [expr {$y1 - 1e-3}]] i1 j1
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} { mark [list $i $j] $name }
    }
}

proc mark_around {bin ring name} {
    lassign $bin i j
    for {set di -$ring} {$di <= $ring} {incr di} {
        for {set dj -$ring} {$dj <= $ring} {incr dj} { mark [list [expr {$i + $di}] [expr {$j + $dj}]] $name }
    }
}

# ---- Capture rows and the PF4 to PF5 channel ----------------------------------
# The capture registers lie within 30 um of each macro's pin edge, beyond its 20 um keep-out. The PF banks' rows
# take no decap, the WB banks' a capped share. The channel between PF4 and PF5 is the worst spot of the global route
# at both ends.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set name [expr {[string match u_pf_rmw_* [$inst getName]] ? "keepout" : "capped"}]
    if {[regexp {^u_pf_rmw_(\d+)\.} [$inst getName] -> bank]} { set pf_box($bank) [list $x0 $y0 $x1 $y1] }
    set pin_y 0.0
    set pins  0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pins
    }
    if {$pin_y / $pins > ([$box yMin] + [$box yMax]) / 2.0} {
        mark_box [expr {$x0 - 20}] $y1 [expr {$x1 + 20}] [expr {$y1 + 50}] $name
    } else {
        mark_box [expr {$x0 - 20}] [expr {$y0 - 50}] [expr {$x1 + 20}] $y0 $name
    }
}
mark_box [lindex $pf_box(4) 2] [expr {min([lindex $pf_box(4) 1], [lindex $pf_box(5) 1]) - 60}] \
         [lindex $pf_box(5) 0] [expr {max([lindex $pf_box(4) 3], [lindex $pf_box(5) 3]) + 60}] keepout

# ---- Hold cells of the ME inputs ----------------------------------------------
# The input buffers and hold cells from each me_* input port up to the first other cell.
set nets {}
foreach bterm [$block getBTerms] {
    if {[string match me_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} { lappend nets [$bterm getNet] }
}
set hold_cells 0
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
        mark_around [bin_of {*}[inst_centre $inst]] 1 capped
        incr hold_cells
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}

# ---- Large clock-tree drivers and the vote array ------------------------------
set clock_drivers 0
set vote_area {}
set cell_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set bin  [bin_of {*}[inst_centre $inst]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    add cell_area $bin $area
    if {[string match u_vote_array.* [$inst getName]]} {
        add vote_area $bin $area
    }
    if {![regexp {^sg13g2_(buf|inv)_16$} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            mark_around $bin 2 clock
            incr clock_drivers
        }
    }
}
dict for {bin area} $vote_area {
    if {$area >= 0.5 * [dict get $cell_area $bin]} { mark_around $bin 2 vote }
}

# ==============================================================================
# Decap cells
# ==============================================================================

# The free sites are filled with decap and the fill that closes gaps under four sites, the fill is taken out, and
# each bin keeps decap up to its share, spread along its rows. Decap is LOCKED, so that the later fill removals
# leave it in place and the router keeps clear of it.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set free   {}
set decaps {}
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    set master [$inst getMaster]
    set bin    [bin_of {*}[inst_centre $inst]]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    add free $bin $area
    if {[string match sg13g2_fill_* [$master getName]]} {
        odb::dbInst_destroy $inst
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend decaps $bin [list $y $x $area $inst]
}

set placed {}
set bins [open $reports/decap_bins.tsv w]
puts $bins "x0_um\ty0_um\tx1_um\ty1_um\tclass\tshare\tfree_um2\tdecap_um2"
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set bin [list $i $j]
        if {![dict exists $free $bin]} continue
        set name  [expr {[dict exists $class $bin] ? [dict get $class $bin] : "base"}]
        set share [dict get $shares $name]
        set seen 0.0
        set kept 0.0
        if {[dict exists $decaps $bin]} {
            foreach item [lsort -integer -index 1 [lsort -integer -index 0 [dict get $decaps $bin]]] {
                lassign $item y x area inst
                set seen [expr {$seen + $area}]
                if {$kept + $area <= $share * [dict get $free $bin] && $kept < $share * $seen} {
                    set kept [expr {$kept + $area}]
                    $inst setPlacementStatus LOCKED
                    dict lappend placed $name [[$inst getMaster] getName]
                } else {
                    odb::dbInst_destroy $inst
                }
            }
        }
        set x0 [expr {$core_x0 + $i * $bin_x}]
        set y0 [expr {$core_y0 + $j * $bin_y}]
        puts $bins [format "%.2f\t%.2f\t%.2f\t%.2f\t%s\t%.2f\t%.2f\t%.2f" $x0 $y0 [expr {$x0 + $bin_x}] \
            [expr {$y0 + $bin_y}] $name $share [dict get $free $bin] $kept]
    }
}
close $bins
global_connect
check_placement -verbose -report_file_name $reports/decap_placement_faults.txt

# ==============================================================================
# Record
# ==============================================================================

set record [open $reports/decap.txt w]
puts $record [format "clock_drivers        %d" $clock_drivers]
puts $record [format "me_hold_cells        %d" $hold_cells]
foreach name {keepout capped base clock vote} {
    set cells [expr {[dict exists $placed $name] ? [dict get $placed $name] : {}}]
    puts $record [format "%-20s %6d decap_8 %6d decap_4" $name \
        [llength [lsearch -all -exact $cells sg13g2_decap_8]] [llength [lsearch -all -exact $cells sg13g2_decap_4]]]
}
close $record

write_stage $::env(FLOW_DEF)
