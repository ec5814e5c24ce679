# ==============================================================================
# worst_paths.tcl : worst endpoints of one mode and corner
# ==============================================================================

# The routed DEF with the sign-off extraction of one corner, timed in one mode. The ten worst endpoints of the
# check go to a reStructuredText table, each with the class of its path.

source flow/setup.tcl

set mode     $::env(PATHS_MODE)
set corner   $::env(PATHS_CORNER)
set check    $::env(PATHS_CHECK)
set count    10

foreach file [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $file }
foreach file $lef_files { read_lef $file }
read_def $::env(PATHS_DEF)

# The port delays count from the register nearest the mean clock arrival, and the SDC picks that register when it
# is read. The extraction goes in first, as in sign-off, or the pick rests on unloaded wires.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ---- Classes ------------------------------------------------------------------
proc master_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[get_property $end is_port]} { return "output port" }
    if {[get_property $start is_port]} { return "input port" }
    set pin        [get_property $end lib_pin_name]
    set end_cell   [master_of $end]
    set start_cell [master_of $start]
    if {$pin eq "RESET_B"} { return "reset release" }
    if {[string match RM_* $end_cell]} { return "SRAM [regsub {\[[0-9]+\]$} $pin {}]" }
    if {[string match RM_* $start_cell]} { return "SRAM read" }
    if {[string match *slgcp* $end_cell]} { return "clock gate enable" }
    if {[string match *dll* $end_cell] || [string match *dll* $start_cell]} { return "lockup latch" }
    if {$pin eq "SCD"} { return "scan shift" }
    return "register to register"
}

proc short {name} {
    regsub -all {\\} $name {} name
    regsub {\$_[A-Z0-9_]+_} $name {} name
    return $name
}

# ---- Table --------------------------------------------------------------------
set paths [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path [lrange $paths 0 [expr {$count - 1}]] {
    lappend rows [list [format %+.3f [get_property $path slack]] [short [get_full_name [get_property $path startpoint]]] \
        [short [get_full_name [get_property $path endpoint]]] [path_class $path]]
}
if {![llength $rows]} { error "no $check paths in mode $mode" }

set widths {8 0 0 0}
foreach row [concat [list {Slack Startpoint Endpoint Class}] $rows] {
    set index 0
    foreach field $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
        incr index
    }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set channel [open $::env(PATHS_OUT) w]
puts $channel ".. table:: Ten worst $check endpoints, $mode mode, $corner corner (ns)\n"
puts $channel "   $rule"
puts $channel "   [string trimright [join [lmap width $widths field {Slack Startpoint Endpoint Class} { format %-${width}s $field }] {  }]]"
puts $channel "   $rule"
foreach row $rows {
    puts $channel "   [string trimright [join [lmap width $widths field $row { format %-${width}s $field }] {  }]]"
}
puts $channel "   $rule\n"
close $channel
