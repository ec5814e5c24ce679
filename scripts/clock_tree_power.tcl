# ==============================================================================
# clock_tree_power.tcl : clock tree cells and power by level
# ==============================================================================

# The stage database is timed with placement parasitics and the typical Liberty, which the sign-off power uses.
# Every net of the tree toggles twice a period, and other nets keep the default activity. A cell's level counts
# the tree cells between it and its clock port, the cell on the port net being level 1.

source flow/setup.tcl

set reports $::env(FLOW_REPORTS)
set name    $::env(TREE_NAME)

read_liberty [view lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macro_names { read_liberty [view lib ${macro}_typ_1p20V_25C.lib] }
read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block  [ord::get_db_block]
set corner [sta::cmd_corner]

# ==============================================================================
# Tree walk
# ==============================================================================

# Clock gates and the clock muxes are walked through like buffers. Registers, latches and macros are sinks. A
# cell reached from two ports (the muxes, from tck) is kept under the first port.
proc kind_of {master} {
    if {[string match *lgcp* $master]} { return gate }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return buffer }
    if {[string match sg13g2_mux* $master]} { return mux }
    return sink
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return ""
}

set cells   {}
set visited {}
foreach port {clk pclk tck} {
    set queue [list [list [[$block findBTerm $port] getNet] 0 $port]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level parent
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set kind   [kind_of $master]
            if {$kind eq "sink"} continue
            if {[dict exists $visited [$inst getName]]} continue
            dict set visited [$inst getName] 1
            set out [output_net $inst]
            if {$out eq ""} continue
            set loads 0
            set sinks 0
            foreach load [$out getITerms] {
                if {[$load isOutputSignal]} continue
                incr loads
                set load_master [[[$load getInst] getMaster] getName]
                if {[kind_of $load_master] eq "sink"} { incr sinks }
            }
            set power [sta::instance_power [sta::find_instance [$inst getName]] $corner]
            lappend cells [list [$inst getName] $master $kind $port [expr {$level + 1}] $parent $loads $sinks \
                [lindex $power 3]]
            lappend queue [list $out [expr {$level + 1}] [$inst getName]]
        }
    }
}

# ==============================================================================
# Tables
# ==============================================================================

set table [open $reports/clock_tree_$name.tsv w]
puts $table "instance\tcell\tkind\tclock\tlevel\tdriver\tloads\tsinks\ttotal_w"
foreach cell $cells { puts $table [join $cell \t] }
close $table

set report [open $reports/clock_tree_$name.txt w]
puts $report "Clock tree of [file tail $::env(FLOW_INPUT)], typical corner, placement parasitics"

# ---- By level -----------------------------------------------------------------
set level_count {}
set level_power {}
foreach cell $cells {
    lassign $cell instance master kind port level driver loads sinks power
    set key [list $port $level]
    dict incr level_count $key
    dict set level_power $key [expr {([dict exists $level_power $key] ? [dict get $level_power $key] : 0.0) + $power}]
}
puts $report ""
puts $report [format "%-5s %5s %6s %10s" clock level cells power_mw]
foreach port {clk pclk tck} {
    foreach key [lsort -integer -index 1 [lsearch -all -inline -index 0 [dict keys $level_count] $port]] {
        puts $report [format "%-5s %5d %6d %10.3f" $port [lindex $key 1] [dict get $level_count $key] \
            [expr {[dict get $level_power $key] * 1e3}]]
    }
}

# ---- By level and cell --------------------------------------------------------
set rows     {}
set loads_of {}
set sinks_of {}
set power_of {}
foreach cell $cells {
    lassign $cell instance master kind port level driver loads sinks power
    set key [list $port $level $master]
    dict incr rows $key
    dict set loads_of  $key [expr {[dict exists $loads_of $key] ? [dict get $loads_of $key] + $loads : $loads}]
    dict set sinks_of  $key [expr {[dict exists $sinks_of $key] ? [dict get $sinks_of $key] + $sinks : $sinks}]
    dict set power_of  $key [expr {[dict exists $power_of $key] ? [dict get $power_of $key] + $power : $power}]
}
puts $report ""
puts $report [format "%-5s %5s  %-16s %6s %6s %6s %10s" clock level cell count loads sinks power_mw]
foreach key [lsort -command {apply {{a b} {
    set order {clk 0 pclk 1 tck 2}
    set first [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
    if {$first} { return $first }
    if {[lindex $a 1] != [lindex $b 1]} { return [expr {[lindex $a 1] - [lindex $b 1]}] }
    return [string compare [lindex $a 2] [lindex $b 2]]
}}} [dict keys $rows]] {
    lassign $key port level master
    puts $report [format "%-5s %5d  %-16s %6d %6d %6d %10.3f" $port $level $master [dict get $rows $key] \
        [dict get $loads_of $key] [dict get $sinks_of $key] [expr {[dict get $power_of $key] * 1e3}]]
}

# ---- By cell ------------------------------------------------------------------
set totals      {}
set cell_power  {}
set total_power 0.0
foreach cell $cells {
    lassign $cell instance master kind port level driver loads sinks power
    dict incr totals $master
    dict set cell_power $master [expr {([dict exists $cell_power $master] ? [dict get $cell_power $master] : 0.0) + $power}]
    set total_power [expr {$total_power + $power}]
}
puts $report ""
puts $report [format "%-16s %6s %10s" cell count power_mw]
foreach master [lsort [dict keys $totals]] {
    puts $report [format "%-16s %6d %10.3f" $master [dict get $totals $master] [expr {[dict get $cell_power $master] * 1e3}]]
}

# ---- Leaf fill ----------------------------------------------------------------
# A leaf is a tree cell that drives at least one sink
set fill {}
set leaves 0
set leaf_sinks 0
foreach cell $cells {
    set sinks [lindex $cell 7]
    if {!$sinks} continue
    incr leaves
    incr leaf_sinks $sinks
    dict incr fill [expr {min($sinks, 9)}]
}
puts $report ""
puts $report [format "%-16s %6s" sinks_per_leaf leaves]
foreach count [lsort -integer [dict keys $fill]] {
    puts $report [format "%-16s %6d" [expr {$count == 9 ? "9 or more" : $count}] [dict get $fill $count]]
}

# ---- Totals -------------------------------------------------------------------
set buffers 0
set gates   0
set buffer_power 0.0
set gate_power   0.0
foreach cell $cells {
    lassign $cell instance master kind port level driver loads sinks power
    if {$kind eq "gate"} {
        incr gates
        set gate_power [expr {$gate_power + $power}]
    } elseif {$kind eq "buffer"} {
        incr buffers
        set buffer_power [expr {$buffer_power + $power}]
    }
}
puts $report ""
puts $report [format "%-28s %10d" "buffers and inverters" $buffers]
puts $report [format "%-28s %10.3f" "buffers and inverters, mW" [expr {$buffer_power * 1e3}]]
puts $report [format "%-28s %10d" "clock gates" $gates]
puts $report [format "%-28s %10.3f" "clock gates, mW" [expr {$gate_power * 1e3}]]
puts $report [format "%-28s %10d" "leaf drivers" $leaves]
puts $report [format "%-28s %10.2f" "sinks per leaf" [expr {$leaves ? double($leaf_sinks) / $leaves : 0}]]
puts $report [format "%-28s %10.3f" "tree total, mW" [expr {$total_power * 1e3}]]
puts $report [format "%-28s %10.3f" "design total, mW" [expr {[lindex [sta::design_power $corner] 3] * 1e3}]]
close $report

# A leaf over the Liberty fanout limit of 8 fails sign-off on this kit, so the report fails on it too
if {!$buffers} { error "no clock tree cells found below the clock ports" }
if {[dict exists $fill 9]} { error "[dict get $fill 9] clock tree cells drive more than 8 sinks" }
