# ==============================================================================
# scan_swap.tcl : replace every flip-flop with its scan twin
# ==============================================================================

# Runs on the floorplan, before the power grid, because a scan replacement
# after the grid crashes on this kit.

source flow/setup.tcl
read_stage

set block   [ord::get_db_block]
set db      [ord::get_db]

set twins {
    sg13g2_dfrbp_1    sg13g2_sdfrbp_1
    sg13g2_dfrbp_2    sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan_swap: port scan_en has no net"
}

# ---- Flip-flops without a twin -----------------------------------------------
set strays {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] && ![dict exists $twins $master]} {
        lappend strays "[$inst getName] ($master)"
    }
}
if {[llength $strays]} {
    error "scan_swap: no scan twin for [llength $strays] flip-flops: [lrange $strays 0 9]"
}

# ---- Swap --------------------------------------------------------------------
# odb refuses swapMaster between masters with different pin lists, so each twin
# is created beside the old cell, takes over its nets and then its name.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue

    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}__scan"]
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }

    # SCD follows D until the chains are stitched, so that the swapped netlist
    # computes the same function whatever scan_en does.
    [$twin findITerm SCE] connect $scan_en_net
    [$twin findITerm SCD] connect [[$twin findITerm D] getNet]

    odb::dbInst_destroy $inst
    $twin rename $name
    dict incr swapped $master
}

# ---- Summary -----------------------------------------------------------------
set total 0
dict for {master count} $swapped {
    puts [format "scan_swap: %-18s -> %-18s %6d" $master [dict get $twins $master] $count]
    incr total $count
}
puts "scan_swap: $total flip-flops replaced"

write_stage
