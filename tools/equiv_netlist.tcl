# ==============================================================================
# equiv_netlist.tcl : netlists of the placed database for equivalence
# ==============================================================================

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

write_verilog $::env(EQUIV_NETLIST)

# ---- Scan outputs removed -----------------------------------------------------
# The chain order comes from the placement and has no counterpart in the RTL,
# so scan_out is taken off the compared copy as it is off the reference.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# ---- Injected fault -----------------------------------------------------------
# The gate that loads the apb_ready register is inverted. apb_ready shows the
# fault one clock later from any state, so the checker ends with a trace. A gate
# deep in the vote pipeline ended as no answer when the budget ran out.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "equiv_netlist: net [$net getName] has no driver"
}

if {$::env(EQUIV_FAULT) eq "1"} {
    set inst [driver [[$block findBTerm apb_ready] getNet]]
    while {![[$inst getMaster] isSequential]} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} { error "equiv_netlist: [$inst getName] is no buffer" }
        set inst [driver [$input getNet]]
    }

    set data     [$inst findITerm D]
    set net      [$data getNet]
    set inverted [odb::dbNet_create $block [$net getName]_inverted]
    set gate     [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] equiv_fault]
    $data disconnect
    [$gate findITerm A] connect $net
    [$gate findITerm Y] connect $inverted
    $data connect $inverted
    puts "equiv_netlist: output of [[driver $net] getName] inverted at [$inst getName]/D"
}

write_verilog $::env(EQUIV_CANDIDATE)
