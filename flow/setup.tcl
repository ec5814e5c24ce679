# ==============================================================================
# setup.tcl : views, paths and checkpoints shared by the stages
# ==============================================================================

set top       myrtle_vfi
set sdc_file  constraints/flow.sdc
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ---- Views --------------------------------------------------------------------
# Sign-off reads the IHP platform's views where it has them and the kit's otherwise, and the two differ in via rule
# names and the TopMetal1 pitch, so every stage takes its views the same way.
proc view {kind name} {
    if {[file exists $::platform/$kind/$name]} { return $::platform/$kind/$name }
    set library [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit/$library/$kind/$name
}

set macro_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set lef_files   [list [view lef sg13g2_tech.lef] [view lef sg13g2_stdcell.lef]]
set slow_libs   [list [view lib sg13g2_stdcell_slow_1p08V_125C.lib]]
set fast_libs   [list [view lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach name $macro_names {
    lappend lef_files [view lef $name.lef]
    lappend slow_libs [view lib ${name}_slow_1p08V_125C.lib]
    lappend fast_libs [view lib ${name}_fast_1p32V_m55C.lib]
}

# Cells that no repair may pick: clock gates come from the wrappers, and fill, decap and
# antenna cells are placed by their own steps.
set dont_use_cells {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dfrbp_2}

# ---- Wire values --------------------------------------------------------------
# The platform's fitted layer values, read in place. Signals route on Metal2 to Metal5.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5

# ---- Tool settings ------------------------------------------------------------
# Options that only the installed layout tool takes come from the tool layer, and are empty without it.
set tree_options   {}
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }

# ---- Checkpoints --------------------------------------------------------------
# Stages after the clock tree repair both corners. The fast corner's SRAM views are the kit's -55 C ones.
proc read_libraries {{corners slow}} {
    if {$corners eq "slow"} {
        foreach file $::slow_libs { read_liberty $file }
        return
    }
    define_corners slow fast
    foreach file $::slow_libs { read_liberty -corner slow $file }
    foreach file $::fast_libs { read_liberty -corner fast $file }
}

proc read_stage {{corners slow}} {
    read_libraries $corners
    read_db $::env(FLOW_INPUT)
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_extraction_rules_file $::platform/rcx_patterns.rules
    set_dont_use $::dont_use_cells
}

proc write_stage {{def ""}} {
    write_db $::env(FLOW_OUTPUT)
    if {$def ne ""} { write_def $def }
}

# ---- Output port registers ----------------------------------------------------
# Where each register that drives an out_* port stands once the clock tree is built (cts.tcl): beside its pin, two
# to a row in the pins' order, 20 um and one or two columns in from the east edge. Gives each register's name with
# its lower left corner in database units.
proc output_register_places {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDefUnits]
    set inset  [expr {round(20.0 * $dbu)}]
    set column [expr {round(17.28 * $dbu)}]
    set core   [$block getCoreArea]
    set items  {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![string match out_* [$bterm getName]]} continue
        set net [$bterm getNet]
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq ""} { error "output [$bterm getName] has no driver" }
            if {[[$driver getMaster] isSequential]} break
            if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                error "output [$bterm getName] is driven through [$driver getName]"
            }
            set net [[$driver findITerm A] getNet]
        }
        set box [$bterm getBBox]
        if {[$box xMin] < [$core xMax]} { error "output [$bterm getName] is not on the east edge" }
        lappend items [list [expr {([$box yMin] + [$box yMax]) / 2}] $driver]
    }
    set places {}
    set index 0
    foreach item [lsort -integer -index 0 $items] {
        lassign $item y inst
        set x [expr {[$core xMax] - $inset - ($index % 2 + 1) * $column}]
        dict set places [$inst getName] [list $x [expr {$y - [[$inst getMaster] getHeight] / 2}]]
        incr index
    }
    return $places
}

# ---- Load groups --------------------------------------------------------------
# Items {x y name} split by recursive bisection along the longer side into groups of at most size.
proc bisect {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set half   [expr {(($groups + 1) / 2) * $size}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}
