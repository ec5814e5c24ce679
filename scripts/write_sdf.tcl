# ==============================================================================
# write_sdf.tcl : delay file of the routed netlist at one corner
# ==============================================================================

# Delays follow the extraction given, with the ports' drive and load from the constraints. No mode is read, so no
# case analysis removes an arc. The writer carries no timing derate.
source flow/setup.tcl
set corner $::env(SDF_CORNER)
set ::clock_tree_built 1

foreach file [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $file }
foreach file $lef_files { read_lef $file }
read_def $::env(SDF_DEF)
read_spef $::env(SDF_SPEF)
read_sdc constraints/environment.sdc

write_sdf -divider . -digits 4 $::env(SDF_OUT)
