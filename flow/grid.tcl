# ==============================================================================
# grid.tcl : power grid
# ==============================================================================

source flow/setup.tcl
read_stage

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---- Supply nets --------------------------------------------------------------
# The macros' array supply is tied to VDD.
add_global_connection -net VDD -power  -pin_pattern {^VDD$}
add_global_connection -net VDD -power  -pin_pattern {^VDD!$}
add_global_connection -net VDD -power  -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid ----------------------------------------------------------------
# Vertical TopMetal1 straps come in VDD and VSS pairs whose centres stand 10 um either side of the five supply taps at
# x = (2i + 1) W / 10. The pitch divides the taps' spacing, so every tap lands on the middle of a strap.
set die_width     [expr {[$die dx] / double($dbu)}]
set tap_spacing   [expr {$die_width / 5}]
set strap_width   6.0
set straps_between_taps [expr {round($tap_spacing / 90.0)}]
set strap_pitch   [expr {round(100 * $tap_spacing / $straps_between_taps) / 100.0}]
set first_vdd     [expr {$die_width / 10 - 10.0}]
set first_vdd     [expr {$first_vdd - floor($first_vdd / $strap_pitch) * $strap_pitch}]
set strap_offset  [expr {round(100 * ($first_vdd - [$core xMin] / double($dbu))) / 100.0}]
set strap_spacing [expr {20.0 - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---- Macro grid ---------------------------------------------------------------
# Horizontal Metal5 stripes cross the macros' Metal4 supply pins, VDD! low on the pin edge and VDDARRAY! above it,
# and join the TopMetal1 straps that pass over.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -starts_with POWER -halo 0
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -spacing 4.0 -pitch 24.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -failed_via_report $::env(FLOW_REPORTS)/grid_failed_vias.txt

# ---- Record -------------------------------------------------------------------
set record [open $::env(FLOW_REPORTS)/grid.txt w]
puts $record [format "die_width_um         %.2f" $die_width]
puts $record [format "strap_pitch_um       %.2f" $strap_pitch]
puts $record [format "strap_offset_um      %.2f" $strap_offset]
foreach index {0 1 2 3 4} {
    puts $record [format "tap_%d_x_um           %.3f" $index [expr {(2 * $index + 1) * $die_width / 10}]]
}
close $record

write_stage
