# ==============================================================================
# environment.sdc : drive, load and on-chip variation
# ==============================================================================

# ---- Ports --------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---- Derates ------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---- Macro read data ----------------------------------------------------------
# The platform's Liberty of the single-port SRAM gives A_DOUT a capacitance limit of "6.4e-14" pF at every corner,
# where the kit's own gives 0.064 pF. No load meets the first, so the pins are held to 64 fF. Synthesis can't read a limit on
# a macro pin, so it is set once the clock tree is built, as in sign-off.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_capacitance 0.064 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] -filter "name =~ A_DOUT*"]
}
