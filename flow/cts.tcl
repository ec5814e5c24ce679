# ==============================================================================
# cts.tcl : clock tree, scan enable tree and timing repair
# ==============================================================================

source flow/setup.tcl
read_stage {slow fast}

set_routing_layers -signal Metal2-Metal5
set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]

proc um_to_dbu {value} { expr {round($value * $::dbu)} }

# ==============================================================================
# Clock muxes
# ==============================================================================

# The test_mode muxes sit in front of every core and APB register, so each is put beside its functional clock port.
# The ME port registers then hang on a short branch, and tck takes the long way, which only the scan modes see.
foreach {mux port} {u_clk_mux_core.u_mux clk u_clk_mux_apb.u_mux pclk} {
    set inst [$block findInst $mux]
    set pin  [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [um_to_dbu 10])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [um_to_dbu 10])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ==============================================================================
# Scan enable tree
# ==============================================================================

# Placement repair left scan_en on a deep irregular chain of buffers and inverter pairs. The chain behind the port
# buffer is taken out, and a tree is built bottom up: the loads are split by recursive bisection into groups of
# eight, and each group gets a buffer at its centre, until eight or fewer loads are left on the port buffer.
proc load_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend items [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $items
}

set port_net   [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan_en should drive exactly one port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]

# Every load moves to the port buffer's net, so the buffers and inverters of the old chain go. A load behind an odd
# number of inverters wants scan_en inverted, such as the guard that turns the macros off while the chains shift:
# those loads share one new inverter on the tree.
set root_net  [[$port_buffer findITerm X] getNet]
set old_cells {}
set loads     {}
set inverted  {}
set nets      [list [list $root_net 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend old_cells $inst
            lappend nets [list [[$inst findITerm X] getNet] $parity]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend old_cells $inst
            lappend nets [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
        } elseif {$parity} {
            lappend inverted $iterm
        } else {
            lappend loads $iterm
        }
    }
}
set old_nets {}
foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend old_nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
}
foreach net $old_nets { odb::dbNet_destroy $net }

if {[llength $inverted]} {
    set x 0
    set y 0
    foreach iterm $inverted {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set inverter_net [odb::dbNet_create $block scan_en_inverted]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] scan_en_inverter]
    [$inverter findITerm A] connect $root_net
    [$inverter findITerm Y] connect $inverter_net
    foreach iterm $inverted {
        $iterm disconnect
        $iterm connect $inverter_net
    }
    $inverter setLocation [expr {$x / [llength $inverted]}] [expr {$y / [llength $inverted]}]
    $inverter setPlacementStatus PLACED
}
set scan_en_inverted_loads [llength $inverted]

set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set level      0
while {[llength [load_items $root_net]] > 8} {
    set cell [lindex $tree_cells [expr {min($level, [llength $tree_cells] - 1)}]]
    foreach group [bisect [load_items $root_net] 8] {
        set x 0
        set y 0
        set pins {}
        foreach item $group {
            set x [expr {$x + [lindex $item 0]}]
            set y [expr {$y + [lindex $item 1]}]
            lappend pins [lindex $item 2]
        }
        set location [list [expr {$x / double([llength $group]) / $dbu}] [expr {$y / double([llength $group]) / $dbu}]]
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
            -buffer_name scan_en_tree_$level -net_name scan_en_tree_$level
    }
    incr level
}
foreach inst [$block getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
set scan_en_levels $level

detailed_placement

# ==============================================================================
# Clock tree
# ==============================================================================

# ---- Latency plan -------------------------------------------------------------
# The tree aims at a mean of 1.9 ns. The ME port registers count their budget from the clock pin, so their branch
# aims at 1.5 ns. SRAM clock pins, BIST clocks included, aim 0.4 ns ahead of the tree for the macros' long hold
# times. The pin latencies are removed once the tree is built. The tree comes out 0.1 to 0.25 ns above the plan
# where the spare groups stand in its way, so the plan sits below the targets by that much.
set me_pins {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" me_*] -endpoints_only] {
    if {[get_property $pin is_port]} continue
    set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
    if {[llength $clock_pin]} { lappend me_pins [get_full_name $clock_pin] }
}
foreach cell [get_fanin -to [get_ports -filter "direction == output" me_*] -startpoints_only -only_cells] {
    if {![get_property $cell is_sequential]} continue
    lappend me_pins [get_full_name [get_pins [get_full_name $cell]/CLK]]
}
set me_pins   [get_pins [lsort -unique $me_pins]]
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_*"] -filter "name =~ *CLK"]
set_clock_latency 1.9 [get_clocks clk]
set_clock_latency -clock clk 1.5 $me_pins
set_clock_latency -clock clk 1.5 $sram_pins

clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options
report_cts -out_file $reports/cts.txt

unset_clock_latency [get_clocks clk]
unset_clock_latency $me_pins
unset_clock_latency $sram_pins

# ---- Output port registers beside their pins --------------------------------------
# The chip times out_* from the clk port through the output port registers, so each arc carries the wire from the
# register to its port. The placer leaves them where their data comes from, 110 to 320 um inside the block, and
# that wire cost up to 0.3 ns in the register's own delay. Once the tree is built, each register that drives an
# out_* port moves beside its pin, two to a row in the pins' order, and the buffers and inverters of the gated
# branch that clocks only such registers and their word follow them, each to the middle of its loads, the clock
# gate last. The rest of the tree keeps its shape, which moving the registers before the tree was built did not
# (its mean came out 0.04 to 0.12 ns later). The places are those of output_register_places (setup.tcl).
proc driver_inst {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
set out_column [um_to_dbu 17.28]
set moved {}
dict for {name place} [output_register_places] {
    set inst [$block findInst $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict set moved $name 1
}
set out_registers [dict keys $moved]
# Tree cells whose every load has moved follow, from the leaves up
set followed 0
while {1} {
    set next {}
    foreach name [dict keys $moved] {
        set inst   [$block findInst $name]
        set clock  [expr {[[$inst getMaster] isSequential] ? [$inst findITerm CLK] :
                          [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {GATE SCE} ? $iterm : [continue]} }] 0]}]
        if {$clock eq "" || [set net [$clock getNet]] eq "NULL"} continue
        set driver [driver_inst $net]
        if {$driver eq "" || [dict exists $moved [$driver getName]] || [dict exists $next [$driver getName]]} continue
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master] && ![string match *lgcp* $master]} continue
        set xs {}
        set ys {}
        set all 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {![dict exists $moved [$load getName]]} { set all 0; break }
            lassign [$load getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {!$all} continue
        dict set next [$driver getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                              [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
    if {![dict size $next]} break
    dict for {name place} $next {
        set inst [$block findInst $name]
        lassign $place x y
        if {[string match *lgcp* [[$inst getMaster] getName]]} { set x [expr {$x - $out_column}] }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set moved $name 1
        incr followed
    }
}
puts "output port registers: [llength $out_registers] registers moved beside the out_* pins, $followed tree cells and gates followed"
detailed_placement

# ---- Scan stitches of the moved registers ------------------------------------------
# The chains were stitched with these registers where the placer left them, so a stitch to or from one of them can
# now run further than the scan check's 200 um. Such a stitch gets repeaters on the way, evenly spaced, as the scan
# stitch sets its own. The stitch stage's chain file stays that of the placed layout, and this stage writes the
# chain file of its own layout and every later one beside it (scan_chains_cts.tsv).
set hop_limit    200.0
set chain_file   $reports/scan_chains.tsv
set repeater_master [[ord::get_db] findMaster sg13g2_buf_2]
proc member_centre {name} {
    set box [[$::block findInst $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set stream [open $chain_file]
set header {}
set chain_rows {}
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} { lappend header $line; continue }
    set row [split $line \t]
    dict lappend chain_rows [lindex $row 0] $row
}
close $stream
set out_set {}
foreach name $out_registers { dict set out_set $name 1 }
set added_repeaters 0
set stream [open $reports/scan_chains_cts.tsv w]
foreach line $header { puts $stream $line }
dict for {chain rows} $chain_rows {
    set result {}
    set previous ""
    foreach row $rows {
        lassign $row - - kind domain edge name
        if {$previous ne "" && ([dict exists $out_set $previous] || [dict exists $out_set $name])} {
            lassign [member_centre $previous] x0 y0
            lassign [member_centre $name] x1 y1
            set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set count [expr {int(ceil($hop / $hop_limit)) - 1}]
            if {$count > 0} {
                set pin  [dict get {flop SCD lockup D repeater A} $kind]
                set load [[$block findInst $name] findITerm $pin]
                set net  [$load getNet]
                $load disconnect
                for {set index 1} {$index <= $count} {incr index} {
                    set repeater_name "scan_out_repeater_${chain}_$added_repeaters"
                    set repeater [odb::dbInst_create $block $repeater_master $repeater_name]
                    set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1.0)}]
                    set y [expr {$y0 + ($y1 - $y0) * $index / ($count + 1.0)}]
                    $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                    $repeater setPlacementStatus PLACED
                    [$repeater findITerm A] connect $net
                    set net [odb::dbNet_create $block "${repeater_name}_x"]
                    [$repeater findITerm X] connect $net
                    lappend result [list $chain - repeater - - $repeater_name [format %.2f $x] [format %.2f $y]]
                    incr added_repeaters
                }
                $load connect $net
            }
        }
        if {[dict exists $out_set $name]} {
            lassign [member_centre $name] x y
            set row [lreplace $row 6 7 [format %.2f $x] [format %.2f $y]]
        }
        lappend result $row
        set previous $name
    }
    set position 0
    foreach row $result {
        puts $stream [join [lreplace $row 1 1 $position] \t]
        incr position
    }
}
close $stream
puts "output port registers: $added_repeaters scan repeaters added"
detailed_placement

# ---- Timing repair on the built tree ------------------------------------------
# The port budgets count from the tree's mean arrival, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- SRAM clock pins on the built tree ----------------------------------------
# The builder can hang an SRAM's clock pins on a leaf of their own that sits below a leaf of distant registers, so
# that those pins arrive with the registers and not 0.3 to 0.5 ns ahead of them. The lead of each SRAM clock pin is
# taken as the clock report takes it: the mean slow-corner latency of the registers that drive the macro's inputs
# or capture its outputs, less the pin's own. Pins of a macro that lead by less than the target move to the leaf net
# of another clock pin of the same macro that meets it, where that net keeps eight loads at most. A tree buffer left
# without loads is removed. The move stands only if every SRAM pin on that net then leads by 0.32 to 0.48 ns.
set sram_lead_floor   0.3
set sram_move_window  {0.32 0.48}
# Both corners are loaded here, so the late arrival is the slow corner's, raised by the constraints' late derate.
# The functional mode is held while the pins are judged, so that tck's branch through the clock muxes is left out.
# The pins are judged on the platform's wire values alone, as the clock report judges the tree stage; the
# extraction rules are read again afterwards for the repairs.
set late_derate       1.05
set_case_analysis 0 [get_ports test_mode]
source $::platform/setRC.tcl
estimate_parasitics -placement

proc slow_latency {pin} {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || abs($late) > 1e6} { return "" }
    # A falling-edge register's arrival counts from the falling edge, which is not derated.
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { error "[get_full_name $pin] is reached by [llength $clocks] clocks" }
    set half [expr {[get_property $clocks period] / 2.0}]
    if {$late > $half} { set late [expr {$late - $half}] }
    return [expr {$late / $::late_derate}]
}

proc sram_neighbour_mean {macro} {
    set cells {}
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        foreach end [get_fanout -from $pin -endpoints_only] {
            if {[get_property $end is_port]} continue
            set cell [get_property $end instance]
            dict set cells [get_full_name $cell] $cell
        }
    }
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[string match *CLK [get_name $pin]]} continue
        foreach cell [get_fanin -to $pin -startpoints_only -only_cells] { dict set cells [get_full_name $cell] $cell }
    }
    set values {}
    dict for {name cell} $cells {
        if {[string match RM_* [get_property $cell ref_name]]} continue
        foreach clock_name {CLK GATE_N GATE} {
            set pin [get_pins -quiet -of_objects $cell -filter "name == $clock_name"]
            if {[llength $pin]} {
                set value [slow_latency $pin]
                if {$value ne ""} { lappend values $value }
                break
            }
        }
    }
    if {![llength $values]} { error "no register beside SRAM [get_full_name $macro] is timed" }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Lead of every SRAM clock pin, by pin name
proc sram_pin_leads {} {
    set leads {}
    foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_*"] {
        set mean [sram_neighbour_mean $macro]
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {![string match *CLK [get_name $pin]]} continue
            set value [slow_latency $pin]
            if {$value eq ""} { error "SRAM clock pin [get_full_name $pin] has no arrival" }
            dict set leads [get_full_name $pin] [expr {$mean - $value}]
        }
    }
    return $leads
}

proc iterm_of {name} {
    set cut  [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
    return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
    return $count
}

set sram_moves {}
set leads [sram_pin_leads]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_*"] {
    set macro_name [get_full_name $macro]
    set short {}
    set good  {}
    foreach pin [dict keys $leads] {
        if {![string match $macro_name/* $pin]} continue
        set lead [dict get $leads $pin]
        if {$lead < $sram_lead_floor} {
            lappend short $pin
        } elseif {$lead >= [lindex $sram_move_window 0] && $lead <= [lindex $sram_move_window 1]} {
            lappend good [list $lead $pin]
        }
    }
    if {![llength $short]} continue
    set moved 0
    foreach item [lsort -real -decreasing -index 0 $good] {
        set target [[iterm_of [lindex $item 1]] getNet]
        if {[net_loads $target] + [llength $short] > 8} continue
        set old_nets {}
        foreach pin $short {
            set iterm [iterm_of $pin]
            lappend old_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect $target
        }
        estimate_parasitics -placement
        set after [sram_pin_leads]
        set fits 1
        foreach iterm [$target getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $after $name]} continue
            set lead [dict get $after $name]
            if {$lead < [lindex $sram_move_window 0] || $lead > [lindex $sram_move_window 1]} { set fits 0 }
        }
        if {!$fits} {
            foreach pin $short old $old_nets {
                set iterm [iterm_of $pin]
                $iterm disconnect
                $iterm connect $old
            }
            estimate_parasitics -placement
            continue
        }
        foreach pin $short old $old_nets {
            lappend sram_moves [list $pin [$old getName] [$target getName] [dict get $leads $pin] [dict get $after $pin]]
        }
        # Tree buffers left without loads go, up the tree.
        foreach net [lsort -unique $old_nets] {
            while {$net ne "" && [net_loads $net] == 0} {
                set driver ""
                foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
                if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} break
                set above ""
                foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set above [$iterm getNet] } }
                lappend sram_moves [list [$driver getName] removed - - -]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                set net $above
            }
        }
        set leads $after
        set moved 1
        break
    }
    if {!$moved} { puts "SRAM clock pins of $macro_name lead by less than $sram_lead_floor ns and no leaf of the macro takes them" }
}
estimate_parasitics -placement
set record [open $reports/cts_sram_leads.txt w]
puts $record [format "%-44s %-28s %-28s %9s %9s" pin from_net to_net lead_before lead_after]
foreach move $sram_moves {
    lassign $move pin from to before after
    if {$before eq "-"} {
        puts $record [format "%-44s %-28s" $pin "tree buffer removed"]
    } else {
        puts $record [format "%-44s %-28s %-28s %9.3f %9.3f" $pin $from $to $before $after]
    }
}
set final_leads [sram_pin_leads]
set values [dict values $final_leads]
puts $record [format "lead over all SRAM clock pins: %.3f to %.3f ns (placement estimate)" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
close $record
unset_case_analysis [get_ports test_mode]
set_extraction_rules_file $::platform/rcx_patterns.rules
estimate_parasitics -placement

repair_design
repair_timing -setup
# Hold is repaired to 0.1 ns at both corners, to leave room for the SRAMs' long hold times after extraction.
repair_timing -hold -hold_margin 0.1
detailed_placement

# ---- Power recovery -----------------------------------------------------------
# Cells on paths with slack above the margin are sized down until the margin is left. The margin covers the
# change from placement estimates to the routed extraction. Hold is repaired again afterwards, and the port
# paths keep their budgets because they are timed with the rest.
set recovery_margin 0.2
estimate_parasitics -placement
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set power_before [sta::design_power [sta::cmd_corner]]
set setup_before [sta::worst_slack -max]

repair_timing -recover_power 100 -setup_margin $recovery_margin
repair_timing -hold -hold_margin 0.1
detailed_placement
estimate_parasitics -placement

set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set power_after [sta::design_power [sta::cmd_corner]]
set record [open $reports/cts_recovery.txt w]
puts $record [format "setup_margin_ns      %.3f" $recovery_margin]
puts $record [format "cells_resized        %d" $resized]
puts $record [format "setup_before_ns      %.3f" $setup_before]
puts $record [format "setup_after_ns       %.3f" [sta::worst_slack -max]]
puts $record [format "power_before_mw      %.3f" [expr {[lindex $power_before 3] * 1e3}]]
puts $record [format "power_after_mw       %.3f" [expr {[lindex $power_after 3] * 1e3}]]
close $record
check_placement -verbose -report_file_name $reports/cts_placement_faults.txt
global_connect

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
report_worst_slack -max                                                    >  $reports/cts_slack.txt
report_tns                                                                 >> $reports/cts_slack.txt
report_worst_slack -min                                                    >> $reports/cts_slack.txt
report_tns -min                                                            >> $reports/cts_slack.txt
report_checks -path_delay max -group_path_count 10 -format end             >  $reports/cts_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end             >> $reports/cts_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/cts_paths.txt
report_design_area                                                         >  $reports/cts_area.txt
set record [open $reports/scan_en_tree.txt w]
puts $record [format "removed_cells        %d" [llength $old_cells]]
puts $record [format "tree_levels          %d" $scan_en_levels]
close $record

write_stage $::env(FLOW_DEF)
