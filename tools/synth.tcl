# ==============================================================================
# synth.tcl : synthesis of the block at the slow corner
# ==============================================================================

set top        myrtle_vfi
set rtl_files  $::env(SYNTH_RTL)
set sdc_file   $::env(SYNTH_SDC)
set out_dir    $::env(SYNTH_OUT)
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir

# ---- Libraries ---------------------------------------------------------------
# The platform's views where it has them and the kit's otherwise, as in layout and sign-off.
proc view {kind name} {
    if {[file exists $::platform/$kind/$name]} { return $::platform/$kind/$name }
    set library [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit/$library/$kind/$name
}

# The standard cells come first because the first library sets the units.
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_lef -tech [view lef sg13g2_tech.lef]
read_lef -library [view lef sg13g2_stdcell.lef]
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty [view lib ${name}_slow_1p08V_125C.lib]
    read_lef -library [view lef $name.lef]
}
flow_source $platform/setRC.tcl

# Clock gates come only from the wrappers, which place sg13g2_slgcp_1 by hand.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# ---- Settings ----------------------------------------------------------------
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---- Design and constraints --------------------------------------------------
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# ---- Reports -----------------------------------------------------------------
report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cell_usage.txt
report_checks -path_count 20  > $out_dir/checks.txt
write_register_record -flat     $out_dir/registers.tsv
write_netlist -flat             $out_dir/$top.v

# Cells and area with and without buffers, for sizing the floorplan
set counts {cells 0 cell_area 0.0 buffers 0 buffer_area 0.0 macros 0 macro_area 0.0 registers 0}
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
        dict set counts buffer_area [expr {[dict get $counts buffer_area] + $area}]
    }
}
dict set counts registers [llength [all_registers -cells]]
set report [open $out_dir/area.txt w]
puts $report "cells              [dict get $counts cells]"
puts $report "cells_no_buffers   [expr {[dict get $counts cells] - [dict get $counts buffers]}]"
puts $report "buffers            [dict get $counts buffers]"
puts $report "registers          [dict get $counts registers]"
puts $report "macros             [dict get $counts macros]"
puts $report [format "cell_area_um2      %.1f" [dict get $counts cell_area]]
puts $report [format "buffer_area_um2    %.1f" [dict get $counts buffer_area]]
puts $report [format "macro_area_um2     %.1f" [dict get $counts macro_area]]
close $report
