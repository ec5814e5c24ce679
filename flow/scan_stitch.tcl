# ==============================================================================
# scan_stitch.tcl : scan chains ordered by placement
# ==============================================================================

source flow/setup.tcl
read_stage

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDefUnits]
set reports $::env(FLOW_REPORTS)
set chains  8

# The order is taken from legal places, which can lie far from the global ones
# next to the macros.
detailed_placement

# ==============================================================================
# Clock domains
# ==============================================================================

# Functional clock of a clock pin: the port reached through buffers, inverters,
# clock gates and the functional input of the test clock muxes, and the number
# of inversions on the way.
proc clock_source {iterm} {
    set net        [$iterm getNet]
    set inversions 0
    set visited    {}
    while {1} {
        if {$net eq "NULL"} {
            error "scan_stitch: [[$iterm getInst] getName] has an unconnected clock"
        }
        set key [$net getName]
        if {[dict exists $::clock_sources $key]} {
            lassign [dict get $::clock_sources $key] port parity
            set result [list $port [expr {($parity + $inversions) % 2}]]
            foreach {seen count} $visited {
                dict set ::clock_sources $seen [list $port [expr {($parity + $inversions - $count) % 2}]]
            }
            return $result
        }
        lappend visited $key $inversions

        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
        }
        if {$driver ne ""} {
            set port [$driver getName]
            foreach {seen count} $visited {
                dict set ::clock_sources $seen [list $port [expr {($inversions - $count) % 2}]]
            }
            return [list $port [expr {$inversions % 2}]]
        }
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} {
            error "scan_stitch: clock net $key has no driver"
        }

        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_buf_*      { set input A }
            sg13g2_dlygate*   { set input A }
            sg13g2_inv_*      { set input A ; incr inversions }
            sg13g2_slgcp_*    { set input CLK }
            sg13g2_lgcp_*     { set input CLK }
            sg13g2_mux2_*     { set input A0 }
            default {
                error "scan_stitch: clock net $key is driven by [$inst getName] ($master)"
            }
        }
        set net [[$inst findITerm $input] getNet]
    }
}
set clock_sources [dict create]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ---- Scan flip-flops ----------------------------------------------------------
# A synchroniser's first stage is recognised by the register name inside the
# sync_bit and reset_sync wrappers.
set cells_file $reports/scan_cells.tsv
set stream [open $cells_file w]
puts $stream "# instance\tx\ty\tdomain\tedge\tfirst_stage"
set scan_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    lassign [clock_source [$inst findITerm CLK]] domain inverted
    set first [regexp {(^|\.)stage1_q($|[^A-Za-z0-9_])} $name]
    lassign [centre $inst] x y
    puts $stream [format "%s\t%.2f\t%.2f\t%s\t%s\t%d" $name $x $y $domain [expr {$inverted ? "fall" : "rise"}] $first]
    dict set scan_cells $name $inst
}
close $stream

# ---- Free sites ---------------------------------------------------------------
# Points along the rows, outside every blockage, where a repeater could stand.
set sites_file $reports/scan_sites.tsv
set stream [open $sites_file w]
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pitch [expr {round(20.0 * $dbu)}]
set count 0
foreach row [$block getRows] {
    if {[incr count] % 5} continue
    set box [$row getBBox]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax]} {incr x $pitch} {
        set free 1
        foreach area $blockages {
            lassign $area x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set free 0 ; break }
        }
        if {$free} {
            puts $stream [format "site_%d_%d %.2f %.2f" $x $y [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
}
close $stream

# ---- Scan ports ---------------------------------------------------------------
set ports_file $reports/scan_ports.tsv
set stream [open $ports_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "scan_stitch: no port $port"
        }
        set box [$bterm getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $stream [format "%s %.2f %.2f" $port $x $y]
    }
}
close $stream

# ==============================================================================
# Order
# ==============================================================================

set chain_file $reports/scan_chains.tsv
exec python3 scripts/scan_order.py --cells $cells_file --ports $ports_file --sites $sites_file \
    --out $chain_file --chains $chains >@ stdout 2>@ stderr

set order [dict create]
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line "\t"] chain position kind domain edge name x y
    dict lappend order $chain [list $kind $name $x $y]
}
close $stream

# ==============================================================================
# Stitch
# ==============================================================================

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "scan_stitch: net $name exists"
    }
    return $net
}

# Net on an output pin, made if the pin is unused.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove a buffer or tie cell, and the ones before it, once it drives nothing.
proc prune {net} {
    if {[llength [$net getBTerms]] > 0} return
    set loads   {}
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { lappend loads $iterm }
    }
    if {[llength $loads] > 0} return
    foreach driver $drivers {
        set inst [$driver getInst]
        if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
            ![string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
            return
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { prune $input }
    }
    odb::dbNet_destroy $net
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

set latch_master  [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]
set gate_master   [$db findMaster sg13g2_and2_1]
set added         {}

set test_mode [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} {
    error "scan_stitch: test_mode has no net"
}
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

dict for {chain members} $order {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set feed     [$in_port getNet]
    if {$feed eq "NULL"} {
        set feed [new_net "scan_in\[$chain\]"]
        $in_port connect $feed
    }

    set previous ""
    foreach member $members {
        lassign $member kind name x y

        # ---- Lockup latch -----------------------------------------------------
        # The latch is open while the launching flip-flop's clock is low, so the
        # next domain sees the bit half a cycle later.
        if {$kind eq "lockup"} {
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
            place_at $latch $x $y
            place_at $tie $x $y
            set high [new_net "${name}_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $feed
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set feed [new_net "${name}_q"]
            [$latch findITerm Q] connect $feed
            lappend added $latch $tie
            continue
        }

        # ---- Repeater ---------------------------------------------------------
        # Set on a free row site where no order keeps the hop under the limit.
        if {$kind eq "repeater"} {
            set buffer [odb::dbInst_create $block $buffer_master $name]
            place_at $buffer $x $y
            [$buffer findITerm A] connect $feed
            set feed [new_net "${name}_x"]
            [$buffer findITerm X] connect $feed
            lappend added $buffer
            continue
        }

        # ---- Flip-flop --------------------------------------------------------
        if {![dict exists $scan_cells $name]} {
            error "scan_stitch: $name is not a scan flip-flop"
        }
        set inst [dict get $scan_cells $name]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $feed
        set feed     [output_net $inst Q]
        set previous $inst
        dict unset scan_cells $name
    }

    # ---- Scan output ----------------------------------------------------------
    # The RTL ties the port low. That driver is removed once it drives nothing.
    # The chain end reaches the port through an AND with test_mode, because most
    # chains end on registers without reset, and the port must stay low outside
    # the scan modes.
    set old [$out_port getNet]
    $out_port disconnect
    if {$old ne "NULL"} { prune $old }

    set name "scan_out_gate_$chain"
    set gate [odb::dbInst_create $block $gate_master $name]
    set box  [$out_port getBBox]
    place_at $gate [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$core_top - 10.0}]
    [$gate findITerm A] connect $feed
    [$gate findITerm B] connect $test_mode
    set feed [new_net "${name}_x"]
    [$gate findITerm X] connect $feed

    # The port buffers skip a driver that may not be touched, so the gate gets
    # its own.
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    place_at $buffer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$core_top - 5.0}]
    [$buffer findITerm A] connect $feed
    set feed [new_net "scan_out_buffer_${chain}_x"]
    [$buffer findITerm X] connect $feed
    $out_port connect $feed
    lappend added $gate $buffer
}

if {[dict size $scan_cells] > 0} {
    error "scan_stitch: [dict size $scan_cells] scan flip-flops left out, first [lindex [dict keys $scan_cells] 0]"
}

# The repairs would otherwise take the lockups, repeaters and output cells for
# idle logic.
foreach inst $added {
    $inst setDoNotTouch 1
}

# ---- Legal placement ----------------------------------------------------------
detailed_placement

write_stage
