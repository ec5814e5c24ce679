# ==============================================================================
# endpoint_slack.tcl : setup and hold slack of named registers
# ==============================================================================

# The routed DEF with one corner's extraction, timed in one mode. Each register named in SLACK_REGISTERS (one
# pattern a line, ? for each bus bracket) gets the worst setup and hold slack over its data and scan data pins.
source flow/setup.tcl

set mode   $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)

foreach file [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $file }
foreach file $lef_files { read_lef $file }
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ---- Registers ----------------------------------------------------------------
set channel [open $::env(SLACK_REGISTERS)]
set patterns [split [string trim [read $channel]] \n]
close $channel

proc worst {pins check} {
    set slack ""
    foreach pin $pins {
        foreach path [find_timing_paths -to $pin -path_delay $check -group_path_count 1] {
            set value [get_property $path slack]
            if {$value eq "" || $value eq "INF"} { continue }
            if {$slack eq "" || $value < $slack} { set slack $value }
        }
    }
    if {$slack eq ""} { return "-" }
    return [format %.3f $slack]
}

set out [open $::env(SLACK_OUT) w]
puts $out "register\tmode\tcorner\tsetup_ns\thold_ns"
foreach pattern $patterns {
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} { error "$pattern: [llength $cells] registers" }
    set name [get_full_name $cells]
    set pins [get_pins -of_objects $cells -filter "lib_pin_name == D || lib_pin_name == SCD"]
    if {[llength $pins] != 2} { error "$name: no D and SCD pins" }
    regsub {\$_[A-Z0-9_]+_$} $name {} short
    puts $out [join [list $short $mode $corner [worst $pins max] [worst $pins min]] \t]
}
close $out
