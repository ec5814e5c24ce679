# ==============================================================================
# views.tcl : timing model, abstract and constraints for the chip
# ==============================================================================

source flow/setup.tcl

set corner $::env(FLOW_CORNER)
set stem   [file rootname $::env(FLOW_INPUT)]
set views  $::env(FLOW_VIEWS)
file mkdir $views

# One corner a session, so that the model takes that corner's clock-to-output and not the slowest loaded.
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty [view lib sg13g2_stdcell_$suffix.lib]
foreach name $macro_names { read_liberty [view lib ${name}_$macro_suffix.lib] }
read_db $::env(FLOW_INPUT)

# The chip's own drivers reach these ports, so the block's driving cell would count twice in every arc. It is left
# out of the model's constraints.
rename set_driving_cell block_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename block_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
read_spef $stem.spef
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# ---- Abstract and constraints -------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_sdc $views/$top.sdc
}
