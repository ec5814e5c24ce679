# ==============================================================================
# eco_setup.tcl : setup repair and insertion trim on the routed layout
# ==============================================================================

source flow/setup.tcl
set sdc_file constraints/func.sdc
set ::clock_tree_built 1
read_stage

set reports $::env(FLOW_REPORTS)
set_propagated_clock [all_clocks]

# Setup is repaired at global route on estimated wires, and some long nets to the macros' data pins come out
# slower once routed. The functional mode is repaired again on the sign-off extraction, with a margin, at the slow
# corner alone as sign-off times it. The other modes share its paths or run on the slower tck. That extraction
# holds the metal fill, drawn on a copy of this layout and grounded as the fill timing check takes it, because
# fill added 0.56 ns to one path of long nets with weak drivers that met setup without it.
set setup_margin 0.25

remove_fillers
global_route -start_incremental

# ==============================================================================
# Clock insertion trim
# ==============================================================================

# The chip balances its own tree against release 1.4's insertion figures, and the tree builder aims at none of them.
# tck reaches the TAP registers as late as the core registers behind the clock mux, and clk and pclk come out where
# their gates put them, so all three are measured here on the extraction and trimmed. A tree that is early gets
# buffers in front of each branch that reaches no clock mux, which for clk and pclk is the root behind their mux, so
# the whole tree moves and its skew stays. A late tck or pclk tree is sized up cell by cell, and pclk may lose
# buffers and pairs of inverters, also those right below its mux. clk has too many cells for that search, and
# sizing whole levels of it up was seen to cut the SRAM clock lead below 0.3 ns, so of a late clk tree only the
# trunk above its first branch is sized, which moves every register and SRAM pin alike. Each step is timed on
# placement estimates against the same estimate before it, which cancels their error on the long wires.
set insertion_targets {clk 1.829 tck 2.724 pclk 0.853}
set sized_clocks      {clk tck pclk}
set trunk_clocks      {clk}
set removal_clocks    {pclk}
set balanced_clocks   {pclk}
set trim_floor        0.07
set trim_step         0.0005
set insertion_tolerance 0.02

proc pin_latency {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} { return "" }
    set value [expr {($late + $early) / 2.0}]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
        set half [expr {[get_property $clocks period] / 2.0}]
        if {$value > $half} { set value [expr {$value - $half}] }
    }
    return $value
}

proc insertion_mean {clock} {
    set values [insertion_values $clock]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc insertion_values {clock} {
    set values {}
    foreach pin [all_registers -clock_pins] {
        if {[string match RM_* [get_property [get_property $pin instance] ref_name]]} continue
        set names [lmap item [get_property $pin clocks] { get_name $item }]
        if {$names ne $clock} continue
        set value [pin_latency $pin]
        if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} { error "no register of $clock is timed" }
    return $values
}

# How far a late tree's registers lie from the target, each moved by the offset from the estimate to the
# extraction: the mean, the root mean square of the distances, and the earliest register
proc trim_score {clock offset target} {
    set values [insertion_values $clock]
    set sum     0.0
    set squares 0.0
    foreach value $values {
        set sum     [expr {$sum + $value}]
        set squares [expr {$squares + ($value + $offset - $target) ** 2}]
    }
    list [expr {$sum / [llength $values]}] [expr {sqrt($squares / [llength $values])}] \
        [expr {[tcl::mathfunc::min {*}$values] + $offset}]
}

proc tree_kind {master} {
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} { return buffer }
    if {[string match *lgcp* $master]} { return gate }
    if {[string match sg13g2_mux* $master]} { return mux }
    return sink
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return ""
}

# Whether a clock mux lies anywhere below a net
proc reaches_mux {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set kind [tree_kind [[[$iterm getInst] getMaster] getName]]
        if {$kind eq "mux"} { return 1 }
        if {$kind eq "sink"} continue
        set out [output_net [$iterm getInst]]
        if {$out ne "" && [reaches_mux $out]} { return 1 }
    }
    return 0
}

# Input pins of the tree cells that head a branch of the port free of clock muxes
proc branch_roots {port} {
    set roots {}
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    set nets [list $port_net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set kind [tree_kind [[$inst getMaster] getName]]
            set out  [output_net $inst]
            if {$out eq "" || $kind eq "sink"} continue
            if {$kind eq "mux"} {
                if {$net eq $port_net} { lappend nets $out }
                continue
            }
            if {[reaches_mux $out]} {
                lappend nets $out
            } else {
                lappend roots "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $roots
}

# Buffers and inverters below a port, through its clock mux and gates
proc tree_buffers {port} {
    set cells {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set kind [tree_kind [[$inst getMaster] getName]]
            if {$kind eq "sink"} continue
            set out [output_net $inst]
            if {$out eq ""} continue
            if {$kind eq "buffer"} { lappend cells [$inst getName] }
            lappend nets $out
        }
    }
    return $cells
}

# Buffers and inverters between a port's clock mux and the first net that branches, and the one that drives it:
# every register of the port lies below each of them
proc trunk_cells {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set cells {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] } }
        if {[llength $loads] != 1} break
        set inst [lindex $loads 0]
        set kind [tree_kind [[$inst getMaster] getName]]
        if {$kind ni {buffer mux}} break
        if {$kind eq "buffer"} { lappend cells [$inst getName] }
        set net [output_net $inst]
        if {$net eq ""} break
    }
    return $cells
}

proc next_size {master} {
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} { return "" }
    set sizes {1 2 4 8 16}
    set index [lsearch $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} { return "" }
    return ${family}_[lindex $sizes [expr {$index + 1}]]
}

# A chain of cells in front of each root, the first cell nearest the root
proc insert_chain {roots cells name} {
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set added {}
    foreach root $roots {
        set pin $root
        lassign [[[ord::get_db_block] findInst [file dirname $root]] getLocation] x y
        foreach cell $cells {
            set new [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
                -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
                -buffer_name ${name}_insertion -net_name ${name}_insertion]
            lappend added [get_full_name $new]
            set pin [get_full_name $new]/A
        }
    }
    return $added
}

proc master_of {name} { [[[ord::get_db_block] findInst $name] getMaster] getName }

proc take_out {name} {
    set block [ord::get_db_block]
    set inst  [$block findInst $name]
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    set out [output_net $inst]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

proc input_net {name} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return ""
}

# Input pins that the buffer drives, when all of them are tree cells; leaf drivers give an empty list
proc buffer_loads {name} {
    set loads {}
    foreach iterm [[output_net [[ord::get_db_block] findInst $name]] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[tree_kind [[[$iterm getInst] getMaster] getName]] eq "sink"} { return {} }
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $loads
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
    return $count
}

proc driver_kind {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [tree_kind [[[$iterm getInst] getMaster] getName]] }
    }
    return ""
}

# Puts a taken-out buffer back on its loads, at its place and under its own cell and net names
# An inverter whose only load is another inverter, as a pair that can go together where the net above it keeps
# eight loads at most. Gives the second inverter and its load pins, or an empty list.
proc inverter_pair {name} {
    if {![string match sg13g2_inv_* [master_of $name]]} { return {} }
    set out [output_net [[ord::get_db_block] findInst $name]]
    if {[load_count $out] != 1} { return {} }
    set second ""
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} { set second [[$iterm getInst] getName] }
    }
    if {![string match sg13g2_inv_* [master_of $second]]} { return {} }
    set loads [buffer_loads $second]
    if {![llength $loads] || [llength $loads] != [llength [get_pins -quiet $loads]]} { return {} }
    set driver_net [input_net $name]
    if {[driver_kind $driver_net] ni {buffer gate mux} || [llength $loads] + [load_count $driver_net] - 1 > 8} { return {} }
    return [list $second $loads]
}

# The insertion command takes buffers alone, so a pair of inverters is put back cell by cell
proc restore_pair {input loads first second} {
    set block [ord::get_db_block]
    set net   $input
    foreach cell [list $first $second] {
        lassign $cell name master location net_name
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        set out [odb::dbNet_create $block $net_name]
        $out setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        set net $out
    }
    foreach pin $loads {
        set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
        $iterm disconnect
        $iterm connect $net
    }
}

proc restore_buffer {master loads location name net_name} {
    set block   [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    lassign $location x y
    set new [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name ${name}_back -net_name ${name}_back]
    set inst [$block findInst [get_full_name $new]]
    [output_net $inst] rename $net_name
    $inst rename $name
    return $name
}

# Clock pins of the registers that drive the out_* outputs, through their port buffers
proc output_register_pins {} {
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![string match out_* [$bterm getName]]} continue
        set net [$bterm getNet]
        while {1} {
            set driver [driver_of $net]
            if {$driver eq ""} { error "output [$bterm getName] has no driver" }
            if {[[$driver getMaster] isSequential]} break
            if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
                error "output [$bterm getName] is driven through [$driver getName], not a buffer"
            }
            set net [input_net [$driver getName]]
        }
        lappend pins [get_pins [$driver getName]/CLK]
    }
    return $pins
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Mean latency of a list of clock pins, and their latencies
proc pins_mean {pins} {
    set values [lmap pin $pins { pin_latency $pin }]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The later of the rise and fall latency of a clock pin
proc pin_latency_edges {pin} {
    set values {}
    foreach edge {rise fall} {
        set late  [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {$late eq "" || $early eq "" || abs($late) > 1e6} continue
        set value [expr {($late + $early) / 2.0}]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1} {
            set half [expr {[get_property $clocks period] / 2.0}]
            if {$value > $half} { set value [expr {$value - $half}] }
        }
        lappend values $value
    }
    if {![llength $values]} { return "" }
    tcl::mathfunc::max {*}$values
}

# Tree cells above a clock pin up to its clock mux, the nearest first. Clock gates are passed through, not listed.
proc cells_above {pin} {
    set cells {}
    set net [[iterm_of [get_full_name $pin]] getNet]
    while {$net ne ""} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set kind [tree_kind [[$driver getMaster] getName]]
        if {$kind eq "mux" || $kind eq "sink"} break
        if {$kind eq "buffer"} { lappend cells [$driver getName] }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {GATE SCE}} { set net [$iterm getNet] }
        }
    }
    return $cells
}

# Register and macro clock pins below a tree cell
proc pins_below {name} {
    set pins {}
    set nets [list [output_net [[ord::get_db_block] findInst $name]]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_kind [[$inst getMaster] getName]] eq "sink"} {
                lappend pins [string map {\\[ [ \\] ]} "[$inst getName]/[[$iterm getMTerm] getName]"]
            } elseif {[set out [output_net $inst]] ne ""} {
                lappend nets $out
            }
        }
    }
    return $pins
}

proc iterm_of {name} {
    set cut  [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]]
    return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

# Lead of every SRAM clock pin on the core tree's mean, and the leaf buffers that drive SRAM clock pins alone
proc sram_leads {} {
    set mean  [insertion_mean clk]
    set leads {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_*"] -filter "name =~ *CLK"] {
        set value [pin_latency $pin]
        if {$value ne ""} { dict set leads [get_full_name $pin] [expr {$mean - $value}] }
    }
    return $leads
}

proc sram_drivers {} {
    set drivers {}
    foreach pin [dict keys [sram_leads]] {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_full_name [get_property $driver instance]]
        if {[tree_kind [master_of $cell]] ne "buffer"} continue
        set only_sram 1
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {![string match RM_* [get_property [get_property $load instance] ref_name]]} { set only_sram 0 }
        }
        if {$only_sram} { dict lappend drivers $cell $pin }
    }
    return $drivers
}

set delay_cells  {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
# The trees are measured as the clock report measures them, on the layout tool's own extraction. The sign-off
# extraction read above puts them 0.1 to 0.15 ns later, and release 1.4's figures were taken the other way.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set trim_spef $reports/insertion_trim.spef
write_spef $trim_spef
read_spef $trim_spef
file delete $trim_spef
set extracted    {}
foreach {clock target} $insertion_targets { dict set extracted $clock [insertion_mean $clock] }
set out_pins      [output_register_pins]
set out_extracted [pins_mean $out_pins]
set sram_lead_extracted [sram_leads]

# ---- Setup repair ---------------------------------------------------------------
# The trees are measured first, because the extractor refuses a layout whose repaired nets are not yet routed.
estimate_parasitics -global_routing
read_spef $::env(FLOW_SPEF)_slow.spef
set before [sta::worst_slack -max]
repair_timing -setup -setup_margin $setup_margin
set after [sta::worst_slack -max]
estimate_parasitics -placement

set record [open $reports/clock_insertion.txt w]
puts $record [format "%-6s %9s %12s %12s %12s %12s %8s" clock target_ns extracted_ns trimmed_ns earliest_ns latest_ns rms_ns]
set changes {}
foreach {clock target} $insertion_targets {
    set start     [insertion_mean $clock]
    set estimate  $start
    set predicted [dict get $extracted $clock]

    # ---- Early tree: buffers at the branch roots ------------------------------
    # Each cell's delay is taken at the head of the branch, the chain nearest the shortfall is put there, and the
    # rest is made up in front of it. A cell adds less inside a chain than alone, hence the further passes.
    set roots [branch_roots $clock]
    for {set pass 0} {$pass < 3 && [llength $roots]} {incr pass} {
        set shortfall [expr {$target - $predicted}]
        if {$shortfall <= $insertion_tolerance} break
        set delays {}
        foreach cell $delay_cells {
            set added [insert_chain $roots [list $cell] $clock]
            estimate_parasitics -placement
            dict set delays $cell [expr {[insertion_mean $clock] - $estimate}]
            foreach name $added { take_out $name }
        }
        set chain {}
        set best_error $shortfall
        foreach first {0 1 2 3} {
            foreach second {0 1 2 3} {
                foreach third {0 1 2 3} {
                    set counts [list $first $second $third]
                    set total 0.0
                    foreach cell $delay_cells count $counts { set total [expr {$total + $count * [dict get $delays $cell]}] }
                    if {abs($shortfall - $total) < $best_error - 0.001} {
                        set best_error [expr {abs($shortfall - $total)}]
                        set chain {}
                        foreach cell $delay_cells count $counts { lappend chain {*}[lrepeat $count $cell] }
                    }
                }
            }
        }
        if {![llength $chain]} break
        set added [insert_chain $roots $chain $clock]
        foreach name $added { lappend changes [list $clock $name inserted [master_of $name]] }
        set roots {}
        for {set index [expr {[llength $chain] - 1}]} {$index < [llength $added]} {incr index [llength $chain]} {
            lappend roots [lindex $added $index]/A
        }
        estimate_parasitics -placement
        set estimate  [insertion_mean $clock]
        set predicted [expr {[dict get $extracted $clock] + $estimate - $start}]
    }

    # ---- Late tree: larger buffers and inverters ------------------------------
    # Of every cell one size up, and for pclk every buffer or pair of inverters taken out, the move that brings the
    # tree nearest the target is made, one at a time, while it brings it nearer. A buffer goes only where its driver
    # can take its loads within the fanout limit of 8, and saves a whole stage on its branch. Taking one out and back
    # leaves its net to be routed again, so the other trees are only sized. tck is judged by its mean. pclk is judged
    # register by register, by the root mean square of their distances from the target, and no register may come
    # earlier than the target less the floor: a move that meets the mean by taking one branch away from the rest
    # leaves the others where they were and is not made.
    set offset [expr {[dict get $extracted $clock] - $start}]
    lassign [trim_score $clock $offset $target] mean rms earliest
    set distance [expr {$clock in $balanced_clocks ? $rms : abs($predicted - $target)}]
    set floor    [expr {$target - $trim_floor}]
    while {$clock in $sized_clocks && ($predicted > $target + $insertion_tolerance || $clock in $balanced_clocks)} {
        set best ""
        set best_distance $distance
        set trials {}
        foreach name [expr {$clock in $trunk_clocks ? [trunk_cells $clock] : [tree_buffers $clock]}] {
            set master [master_of $name]
            set larger [next_size $master]
            if {$larger eq ""} continue
            replace_cell $name $larger
            lappend trials [list size $name [trim_score $clock $offset $target]]
            replace_cell $name $master
        }
        foreach name [expr {$clock in $removal_clocks ? [tree_buffers $clock] : {}}] {
            set master [master_of $name]
            if {![string match sg13g2_buf_* $master]} continue
            if {[lmap item [get_property [get_pins $name/X] clocks] { get_name $item }] ne $clock} continue
            set loads [buffer_loads $name]
            if {![llength $loads] || [llength $loads] != [llength [get_pins -quiet $loads]]} continue
            set driver_net [input_net $name]
            if {[driver_kind $driver_net] ni {buffer mux} || [llength $loads] + [load_count $driver_net] - 1 > 8} continue
            set location [[[ord::get_db_block] findInst $name] getLocation]
            set net_name [[output_net [[ord::get_db_block] findInst $name]] getName]
            take_out $name
            estimate_parasitics -placement
            lappend trials [list remove $name [trim_score $clock $offset $target]]
            restore_buffer $master $loads $location $name $net_name
            estimate_parasitics -placement
        }
        foreach name [expr {$clock in $removal_clocks ? [tree_buffers $clock] : {}}] {
            set pair [inverter_pair $name]
            if {![llength $pair]} continue
            if {[lmap item [get_property [get_pins $name/Y] clocks] { get_name $item }] ne $clock} continue
            lassign $pair second loads
            set first_master  [master_of $name]
            set second_master [master_of $second]
            set first_location  [[[ord::get_db_block] findInst $name] getLocation]
            set second_location [[[ord::get_db_block] findInst $second] getLocation]
            set first_net  [[output_net [[ord::get_db_block] findInst $name]] getName]
            set second_net [[output_net [[ord::get_db_block] findInst $second]] getName]
            set input [input_net $name]
            take_out $second
            take_out $name
            estimate_parasitics -placement
            lappend trials [list pair $name [trim_score $clock $offset $target]]
            restore_pair $input $loads [list $name $first_master $first_location $first_net] \
                [list $second $second_master $second_location $second_net]
            estimate_parasitics -placement
        }
        foreach trial $trials {
            lassign $trial move name score
            lassign $score trial_mean trial_rms trial_earliest
            if {$clock in $balanced_clocks} {
                if {$trial_earliest < $floor} continue
                set trial_distance $trial_rms
            } else {
                if {$trial_mean >= $estimate - 0.002} continue
                set trial_distance [expr {abs($trial_mean + $offset - $target)}]
            }
            if {$trial_distance < $best_distance - ($clock in $balanced_clocks ? $trim_step : 0.001)} {
                set best [list $move $name]
                set best_distance $trial_distance
                set best_estimate $trial_mean
            }
        }
        if {$best eq ""} break
        lassign $best move name
        set master [master_of $name]
        if {$move eq "pair"} {
            set second [lindex [inverter_pair $name] 0]
            set second_master [master_of $second]
            take_out $second
            take_out $name
            estimate_parasitics -placement
            lappend changes [list $clock $name $master removed] [list $clock $second $second_master removed]
        } elseif {$move eq "remove"} {
            take_out $name
            estimate_parasitics -placement
            lappend changes [list $clock $name $master removed]
        } else {
            replace_cell $name [next_size $master]
            lappend changes [list $clock $name $master [next_size $master]]
        }
        set estimate  $best_estimate
        set predicted [expr {[dict get $extracted $clock] + $estimate - $start}]
        set distance  $best_distance
    }
    dict set trim_shift $clock [expr {[insertion_mean $clock] - $start}]
    set offset [expr {[dict get $extracted $clock] - $start}]
    lassign [trim_score $clock $offset $target] mean rms earliest
    set latest [expr {[tcl::mathfunc::max {*}[insertion_values $clock]] + $offset}]
    puts $record [format "%-6s %9.3f %12.3f %12.3f %12.3f %12.3f %8.3f" $clock $target [dict get $extracted $clock] \
        $predicted $earliest $latest $rms]
}

# ---- Latest registers of clk ---------------------------------------------------
# The chip reads the earliest and latest register of each tree from the timing model, not only the mean. A branch
# that comes out well behind the rest, as the branch of one slot gate did at 0.12 ns beyond the next and the rows
# of one vote window did with their fall 0.05 ns behind their rise, sets the model's latest arc alone. Registers
# more than the cap behind the mean, by the later of their rise and fall, are taken as late. A buffer or inverter
# above them is sized up one step where every register below it is behind the mean and no SRAM clock pin is below
# it, so that no part of the tree moves away from the rest and no SRAM lead changes. The move that most cuts the
# summed square of the excess over the cap, of the registers within 50 ps of it, is made, one at a time, while it
# cuts that sum by 2% or more, 40 moves at most.
set late_cap 0.06
proc late_pins {clock cap_offset} {
    set values {}
    foreach pin [all_registers -clock_pins] {
        if {[string match RM_* [get_property [get_property $pin instance] ref_name]]} continue
        if {[lmap item [get_property $pin clocks] { get_name $item }] ne $clock} continue
        set value [pin_latency_edges $pin]
        if {$value ne ""} { dict set values [get_full_name $pin] $value }
    }
    set mean [insertion_mean $clock]
    set late {}
    dict for {pin value} $values { if {$value > $mean + $cap_offset} { lappend late $pin } }
    return [list $mean $late $values]
}

proc late_excess {pins cap} {
    set total 0.0
    foreach pin $pins {
        set value [pin_latency_edges [get_pins $pin]]
        if {$value > $cap} { set total [expr {$total + ($value - $cap) ** 2}] }
    }
    return $total
}

set late_changes 0
for {set step 0} {$step < 40} {incr step} {
    lassign [late_pins clk $late_cap] mean late values
    if {![llength $late]} break
    set cap [expr {$mean + $late_cap}]
    set watched [dict keys [dict filter $values script {pin value} { expr {$value > $cap - 0.05} }]]
    set excess [late_excess $watched $cap]
    set candidates {}
    foreach pin $late {
        foreach cell [cells_above [get_pins $pin]] {
            if {[dict exists $candidates $cell]} continue
            set below [pins_below $cell]
            set fits [expr {[next_size [master_of $cell]] ne ""}]
            foreach item $below {
                if {![dict exists $values $item] || [dict get $values $item] <= $mean} { set fits 0; break }
            }
            dict set candidates $cell $fits
        }
    }
    set best ""
    set best_excess [expr {$excess * 0.98}]
    dict for {cell fits} $candidates {
        if {!$fits} continue
        set master [master_of $cell]
        replace_cell $cell [next_size $master]
        set trial [late_excess $watched $cap]
        replace_cell $cell $master
        if {$trial < $best_excess} {
            set best $cell
            set best_excess $trial
        }
    }
    if {$best eq ""} break
    set master [master_of $best]
    replace_cell $best [next_size $master]
    lappend changes [list clk $best $master [next_size $master]]
    incr late_changes
}
lassign [late_pins clk $late_cap] mean late values
puts $record [format "clk latest registers: %d sized, %d left beyond %.3f ns of the mean, latest %.3f ns behind it" \
    $late_changes [llength $late] $late_cap [expr {[tcl::mathfunc::max {*}[dict values $values]] - $mean}]]

# ---- Output port registers --------------------------------------------------------
# The chip times out_* from the clk port through these registers, so their insertion and their own delay make up
# the timing model's clock-to-output arcs. Each register's output first loses any scan load to a buffer of its
# own beside it, which takes the scan wire off the port's path. The mean insertion of each group, the registers
# behind one clock gate or a register on a leaf of its own, is then brought to the target: a chain of delay cells
# goes in front of the gate's clock pin, or the register's, where the group is early, and its own buffers and
# inverters, those with only the group's registers and their gate's below them, are sized up one step at a time
# where it is late. The target lies 0.05 ns below release 1.4's 1.839 ns, by the margin that the routed port path
# takes beyond release 1.4's, and no move takes a group under the floor, inside the clock report's window of 0.1 ns.
# The port match of the next stage then adds delay to the ports that come out early.
set out_target 1.789
set out_floor  1.759
set isolated 0
foreach pin $out_pins {
    set register [get_property $pin instance]
    set q_net [get_nets -of_objects [get_pins [get_full_name $register]/Q]]
    set side {}
    foreach load [get_pins -of_objects $q_net -filter "direction == input"] {
        set cell [get_property $load instance]
        set ports [get_ports -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        if {[llength $ports] && [string match out_* [get_full_name [lindex $ports 0]]]} continue
        lappend side [get_full_name $load]
    }
    if {![llength $side]} continue
    lassign [[[ord::get_db_block] findInst [get_full_name $register]] getLocation] x y
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $side] \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name out_scan -net_name out_scan
    incr isolated
}
estimate_parasitics -placement

set out_start  [pins_mean $out_pins]
set out_offset [expr {$out_extracted - $out_start}]
# Registers clocked by the same nets as the output port registers count as theirs.
set out_family {}
foreach pin $out_pins {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        dict set out_family [get_full_name $load] 1
    }
}

# The head of each group of output port registers: the clock pin of the gate that clocks them, or a register's
# own clock pin where no gate does
set out_heads {}
foreach pin $out_pins {
    set iterm  [iterm_of [get_full_name $pin]]
    set head   [get_full_name $pin]
    set net    [$iterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set kind [tree_kind [[$driver getMaster] getName]]
        if {$kind eq "gate"} { set head [$driver getName]/CLK; break }
        if {$kind ne "buffer"} break
        set net [input_net [$driver getName]]
    }
    dict lappend out_heads [string map {\\[ [ \\] ]} $head] $pin
}

# Each group is brought to the target on its own: a chain of delay cells in front of its head where it is early,
# chosen as the insertion trim chooses its chains, and its own buffers and inverters sized up where it is late.
set out_changes 0
dict for {head pins} $out_heads {
    set shortfall [expr {$out_target - ([pins_mean $pins] + $out_offset)}]
    if {$shortfall > 0.005} {
        set before [pins_mean $pins]
        set delays {}
        foreach cell $delay_cells {
            set added [insert_chain [list $head] [list $cell] out_clock]
            estimate_parasitics -placement
            dict set delays $cell [expr {[pins_mean $pins] - $before}]
            foreach name $added { take_out $name }
        }
        estimate_parasitics -placement
        set chain {}
        set best_error $shortfall
        foreach first {0 1 2 3} {
            foreach second {0 1 2 3} {
                foreach third {0 1 2 3} {
                    set total 0.0
                    foreach cell $delay_cells count [list $first $second $third] { set total [expr {$total + $count * [dict get $delays $cell]}] }
                    if {$total - $shortfall > $out_target - $out_floor} continue
                    if {abs($shortfall - $total) < $best_error - 0.001} {
                        set best_error [expr {abs($shortfall - $total)}]
                        set chain {}
                        foreach cell $delay_cells count [list $first $second $third] { lappend chain {*}[lrepeat $count $cell] }
                    }
                }
            }
        }
        if {[llength $chain]} {
            foreach name [insert_chain [list $head] $chain out_clock] { lappend changes [list clk $name inserted [master_of $name]] }
            estimate_parasitics -placement
            incr out_changes [llength $chain]
        }
    } elseif {$shortfall < -0.005} {
        set names [lmap pin $pins { get_full_name $pin }]
        for {set step 0} {$step < 10} {incr step} {
            set now [expr {abs([pins_mean $pins] + $out_offset - $out_target)}]
            set best ""
            set best_distance [expr {$now - 0.002}]
            set cells {}
            foreach pin $pins { foreach cell [cells_above $pin] { dict set cells $cell 1 } }
            foreach cell [dict keys $cells] {
                if {[next_size [master_of $cell]] eq ""} continue
                set own 1
                foreach item [pins_below $cell] { if {![dict exists $out_family $item]} { set own 0; break } }
                if {!$own} continue
                set master [master_of $cell]
                replace_cell $cell [next_size $master]
                set value [expr {[pins_mean $pins] + $out_offset}]
                replace_cell $cell $master
                if {$value >= $out_floor && abs($value - $out_target) < $best_distance} {
                    set best $cell
                    set best_distance [expr {abs($value - $out_target)}]
                }
            }
            if {$best eq ""} break
            set master [master_of $best]
            replace_cell $best [next_size $master]
            lappend changes [list clk $best $master [next_size $master]]
            incr out_changes
        }
    }
}
puts $record [format "output port registers: %d scan loads buffered, %d cells added or sized, mean %.3f to %.3f ns (target %.3f, floor %.3f)" \
    $isolated $out_changes [expr {$out_start + $out_offset}] [expr {[pins_mean $out_pins] + $out_offset}] \
    $out_target $out_floor]

# ---- SRAM clock lead ------------------------------------------------------------
# The SRAM clock pins hang on leaf buffers of their own. Where the routed tree leaves a pin less than 0.33 ns ahead
# of the core mean (the target is 0.3 to 0.5 ns), its leaf buffer takes its input one stage further up the tree,
# two stages where the stage above inverts, as long as the net it joins keeps eight loads at most and the lead stays
# under 0.47 ns. That moves those pins alone. The lead is predicted from the extraction, moved by the change in the
# placement estimate.
set sram_lead_floor   0.33
set sram_lead_ceiling 0.47
set sram_lead_start [sram_leads]

proc predicted_leads {pins} {
    set now [sram_leads]
    set values {}
    foreach pin $pins {
        lappend values [expr {[dict get $::sram_lead_extracted $pin] + [dict get $now $pin] - [dict get $::sram_lead_start $pin]}]
    }
    return $values
}

foreach {driver pins} [sram_drivers] {
    set inst [[ord::get_db_block] findInst $driver]
    while {[tcl::mathfunc::min {*}[predicted_leads $pins]] < $sram_lead_floor} {
        set input_iterm ""
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input_iterm $iterm } }
        set here [$input_iterm getNet]
        set above [driver_of $here]
        if {$above eq "" || [tree_kind [[$above getMaster] getName]] ne "buffer"} break
        set target_net [input_net [$above getName]]
        if {[string match sg13g2_inv_* [[$above getMaster] getName]]} {
            set second [driver_of $target_net]
            if {$second eq "" || ![string match sg13g2_inv_* [[$second getMaster] getName]]} break
            set target_net [input_net [$second getName]]
        }
        if {[load_count $target_net] >= 8} break
        $input_iterm disconnect
        $input_iterm connect $target_net
        estimate_parasitics -placement
        if {[tcl::mathfunc::max {*}[predicted_leads $pins]] > $sram_lead_ceiling} {
            $input_iterm disconnect
            $input_iterm connect $here
            estimate_parasitics -placement
            break
        }
        lappend changes [list clk $driver [$here getName] [$target_net getName]]
    }
}
puts $record [format "sram_lead_floor_ns   %.3f" $sram_lead_floor]
puts $record ""
foreach change $changes { puts $record [format "%-6s %-40s %-22s %s" {*}$change] }
close $record

detailed_placement
global_connect
global_route -end_incremental

# ---- Route and fill -----------------------------------------------------------
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
detailed_route -output_drc $reports/eco_setup_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/eco_setup_placement_faults.txt
check_antennas -report_file $reports/eco_setup_antennas.txt

set record [open $reports/eco_setup.txt w]
puts $record [format "setup_before_ns      %.4f" $before]
puts $record [format "setup_repaired_ns    %.4f" $after]
close $record

write_stage $::env(FLOW_DEF)
