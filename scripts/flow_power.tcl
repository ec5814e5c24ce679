# ==============================================================================
# flow_power.tcl : workload power of a stage at the typical corner
# ==============================================================================

source flow/setup.tcl

set stage $::env(POWER_STAGE)
set out   $::env(POWER_OUT)

# ---- Typical views --------------------------------------------------------------
read_liberty [view lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach name $macro_names {
    read_liberty [view lib ${name}_typ_1p20V_25C.lib]
}
read_db $::env(POWER_DB)
read_sdc $sdc_file

# ---- Parasitics -----------------------------------------------------------------
# Placement estimates before the router, the flow's own extraction after it. That extraction is unscaled, which is
# the typical corner's basis.
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    read_spef $::env(POWER_SPEF)
} else {
    if {$stage eq "cts"} { set_propagated_clock [all_clocks] }
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# ---- Activity -------------------------------------------------------------------
# The dump is a named pipe fed while the simulation runs, so it is read exactly once.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_DUMP)
report_activity_annotation > $out/annotation.txt

# ---- Power ----------------------------------------------------------------------
report_power -digits 6 -format json > $out/groups.json
report_power -digits 6 > $out/groups.txt
report_power -instances [get_cells *] -digits 6 -format json > $out/instances.json

set macros [open $out/macros.txt w]
foreach cell [get_cells -filter "ref_name =~ RM_*"] {
    puts $macros "[get_full_name $cell] [get_property $cell ref_name]"
}
close $macros
