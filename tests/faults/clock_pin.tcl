# ==============================================================================
# clock_pin.tcl : one SRAM clock pin moved onto the clock port
# ==============================================================================

# Used only to plant a fault in a copy of the build, on the tree as built and before routing, because extraction of
# a routed layout refuses a pin that no wire reaches. The macro's clock pin leaves its leaf net for the net of the
# clk port, so the macro is clocked ahead of the tree by its whole insertion delay.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set instance [$block findInst u_pf_rmw_0.u_ram.u_macro]
set pin  [$instance findITerm A_CLK]
set leaf [$pin getNet]
set root [$block findNet clk]
if {$leaf eq "NULL" || $root eq "NULL"} {
    puts "clock_pin: clock nets not found"
    exit 1
}

$pin disconnect
$pin connect $root
puts "fault: u_pf_rmw_0.u_ram.u_macro/A_CLK moved from [$leaf getName] to [$root getName]"
write_db $::env(FAULT_DB).fault
