# ==============================================================================
# tap_read.ys : TAP controller read twice, as gold and mutant
# ==============================================================================

read_slang rtl/clock_gate.sv rtl/sync_bit.sv rtl/jtag_tap.sv --top jtag_tap
hierarchy -top jtag_tap
proc
opt_clean
copy jtag_tap mutant
rename jtag_tap gold
