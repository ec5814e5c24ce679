# ==============================================================================
# map.tcl : eco1 mapping of the saturating counters onto spares
# ==============================================================================

source flow/setup.tcl
read_db $::env(ECO_INPUT)

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set out_dir $::env(ECO_OUT)
set reach   $::env(ECO_REACH)

proc um {value} { return [expr {$value / double($::dbu)}] }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# ---- Spare groups ---------------------------------------------------------------
set channel [open $::env(ECO_GROUPS)]
gets $channel
set group_centres {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] group x y
    dict set group_centres $group [list $x $y]
}
close $channel

# Spares that the route found shut in by held wiring are left out, each with its reason.
set excluded {}
set channel [open $::env(ECO_EXCLUDE)]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} { continue }
    lassign [split $line \t] name reason
    if {[$block findInst $name] eq "NULL"} { error "excluded spare $name does not exist" }
    dict set excluded $name $reason
}
close $channel

# Free spares by group and type: no net on the output and every input on a group tie
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] all group kind index]} { continue }
    if {$kind in {tie flop gate}} { continue }
    if {[dict exists $excluded [$inst getName]]} { continue }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} { continue }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set used 1 }
        } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
            set used 1
        }
    }
    if {!$used} { dict lappend free [list $group $kind] [$inst getName] }
}
dict for {key names} $free { dict set free $key [lsort -dictionary $names] }

# ---- Counters and their next-state cones ----------------------------------------
# Each counter's cone is every combinational cell behind its eight D pins, up to the first registers. Its inputs
# must be the counter's own outputs and exactly one event register of the input unit.
set counters {
    count u_apb_regs.count_err_q u_me_input.err_count_event
    phase u_apb_regs.phase_err_q u_me_input.err_phase_event
    flag  u_apb_regs.flag_err_q  u_me_input.err_flag_event
}
set plan {}
foreach {kind register_stem event_stem} $counters {
    set registers {}
    set q_nets    {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set matches {}
        foreach inst [$block getInsts] {
            if {[string first "$register_stem\\\[$bit\\\]" [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} { error "$register_stem\[$bit\]: [llength $matches] registers found" }
        set register [lindex $matches 0]
        lappend registers $register
        lappend q_nets [[$register findITerm Q] getNet]
    }

    set cone    {}
    set pending {}
    foreach register $registers { lappend pending [[$register findITerm D] getNet] }
    set event_nets {}
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set source  [driver $net]
        if {$source eq ""} { error "[$net getName]: undriven net in the cone of $register_stem" }
        set inst [$source getInst]
        if {[[$inst getMaster] isSequential]} {
            if {[lsearch -exact $registers $inst] >= 0} { continue }
            if {[string first $event_stem [$inst getName]] != 0} {
                error "[$net getName]: register [$inst getName] feeds the cone of $register_stem"
            }
            if {[lsearch -exact $event_nets $net] < 0} { lappend event_nets $net }
            continue
        }
        if {[lsearch -exact $cone $inst] >= 0} { continue }
        lappend cone $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
    if {[llength $event_nets] != 1} { error "$register_stem: [llength $event_nets] event nets enter the cone" }
    set event_net [lindex $event_nets 0]
    set event_loads {}
    foreach iterm [$event_net getITerms] {
        if {[lsearch -exact $cone [$iterm getInst]] >= 0} { lappend event_loads $iterm }
    }

    # The incrementer's carry of the low seven bits, where a cone net is exactly that AND, would serve as a part of
    # full. The carries here include the event, so full is built from the eight register outputs.
    set load_cells {}
    foreach iterm $event_loads { lappend load_cells [$iterm getInst] }
    set new "eco1_${kind}"
    set gates [list \
        [list nand2 ${new}_nand01 [list [lindex $q_nets 0] [lindex $q_nets 1]] [lrange $registers 0 1]] \
        [list nand2 ${new}_nand23 [list [lindex $q_nets 2] [lindex $q_nets 3]] [lrange $registers 2 3]] \
        [list nand2 ${new}_nand45 [list [lindex $q_nets 4] [lindex $q_nets 5]] [lrange $registers 4 5]] \
        [list nand2 ${new}_nand67 [list [lindex $q_nets 6] [lindex $q_nets 7]] [lrange $registers 6 7]] \
        [list nor2  ${new}_low_full  [list ${new}_nand01 ${new}_nand23] [lrange $registers 0 3]] \
        [list nor2  ${new}_high_full [list ${new}_nand45 ${new}_nand67] [lrange $registers 4 7]] \
        [list inv   ${new}_event_n [list $event_net] $load_cells] \
        [list aoi21 ${new}_event [list ${new}_low_full ${new}_high_full ${new}_event_n] $load_cells]]
    dict set plan $kind [dict create registers $registers event $event_net loads $event_loads gates $gates \
                                     cone [llength $cone]]
}

# ---- Spare choice ---------------------------------------------------------------
# A two-input NAND may also be an oai21 with A2 left on its tie, or an aoi21 with B1 left on its tie. Each gate
# takes the free spare whose group centre has the least largest distance to the cells that the gate joins.
set pins_of {
    nand2 {{nand2 {A B}} {oai21 {A1 B1}} {aoi21 {A1 A2}}}
    nor2  {{nor2 {A B}}}
    inv   {{inv {A}}}
    aoi21 {{aoi21 {A1 A2 B1}}}
}
proc distance {group cells} {
    lassign [dict get $::group_centres $group] gx gy
    set most 0.0
    foreach cell $cells {
        lassign [centre $cell] x y
        set most [expr {max($most, abs($x - $gx) + abs($y - $gy))}]
    }
    return $most
}

# Output gates first, so that each keeps an aoi21 within reach of its loads
set order {}
foreach kind {count phase flag} {
    lappend order [list $kind [lindex [dict get $plan $kind gates] end]]
}
foreach kind {count phase flag} {
    foreach gate [lrange [dict get $plan $kind gates] 0 end-1] { lappend order [list $kind $gate] }
}

# Keys compare as numbers: beyond reach, distance, then the preferred type
proc before {key other} {
    foreach a $key b $other {
        if {$a < $b} { return 1 }
        if {$a > $b} { return 0 }
    }
    return 0
}

set mapping {}
set beyond  0
foreach item $order {
    lassign $item kind gate
    lassign $gate function output inputs cells
    set best ""
    foreach group [dict keys $group_centres] {
        set spread [distance $group $cells]
        foreach option [dict get $pins_of $function] {
            lassign $option type pins
            if {![dict exists $free [list $group $type]]} { continue }
            if {[llength [dict get $free [list $group $type]]] == 0} { continue }
            set rank [lsearch [dict get $pins_of $function] $option]
            set key  [list [expr {$spread > $reach}] $spread $rank]
            if {$best eq "" || [before $key [lindex $best 0]]} {
                set best [list $key $group $type $pins]
            }
        }
    }
    if {$best eq ""} { error "no free spare for $output" }
    lassign $best key group type pins
    set names [dict get $free [list $group $type]]
    set spare [lindex $names 0]
    dict set free [list $group $type] [lrange $names 1 end]
    if {[lindex $key 0]} { incr beyond }
    lappend mapping [list $kind $function $spare $group [lindex $key 1] $output $inputs $pins]
}

# ---- Mapping table and edits ----------------------------------------------------
set table [open $out_dir/mapping.tsv w]
puts $table "# Generated by eco/eco1/map.tcl from the release 1.3 routed database"
puts $table "counter\tspare\tpin\tnet\tgroup\tdistance_um\ttie_cut"
set edits [open $out_dir/edits.tsv w]
set mapped_nets {}
set tie_nets    {}
foreach entry $mapping {
    lassign $entry kind function spare group spread output inputs pins
    set inst [$block findInst $spare]
    set connections [list [list Y $output]]
    foreach pin $pins input $inputs {
        if {![string match eco1_* $input]} { set input [$input getName] }
        lappend connections [list $pin $input]
    }
    foreach connection $connections {
        lassign $connection pin net
        set iterm [$inst findITerm $pin]
        set tie   [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        if {$tie ne "" && [lsearch -exact $tie_nets $tie] < 0} { lappend tie_nets $tie }
        if {[lsearch -exact $mapped_nets $net] < 0} { lappend mapped_nets $net }
        puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%s" $kind $spare $pin $net $group $spread \
                         [expr {$tie eq "" ? "-" : $tie}]]
        puts $edits "connect\t$spare\t$pin\t$net"
    }
}
foreach kind {count phase flag} {
    set counter [dict get $plan $kind]
    foreach iterm [dict get $counter loads] {
        set inst [$iterm getInst]
        puts $table [format "%s\t%s\t%s\t%s\t-\t-\t-" $kind [$inst getName] [[$iterm getMTerm] getName] eco1_${kind}_event]
        puts $edits "connect\t[$inst getName]\t[[$iterm getMTerm] getName]\teco1_${kind}_event"
    }
}
close $table
close $edits

# ---- Summary --------------------------------------------------------------------
# The frozen check counts every net whose wiring changed: the mapped nets, the group ties that lose a load, and
# the fill, which is one net to it.
set summary [open $out_dir/mapping.txt w]
foreach kind {count phase flag} {
    set counter [dict get $plan $kind]
    puts $summary [format "cone_%-15s %d cells, event net %s, %d event loads" $kind [dict get $counter cone] \
                       [[dict get $counter event] getName] [llength [dict get $counter loads]]]
}
puts $summary [format "spares_used          %d" [llength $mapping]]
puts $summary [format "groups_used          %d" [llength [lsort -unique [lmap entry $mapping {lindex $entry 3}]]]]
puts $summary [format "beyond_reach         %d" $beyond]
puts $summary [format "mapped_nets          %d" [llength $mapped_nets]]
puts $summary [format "tie_nets_cut         %d" [llength $tie_nets]]
puts $summary [format "nets_rerouted_bound  %d" [expr {[llength $mapped_nets] + [llength $tie_nets] + 1}]]
close $summary

# ---- Kept cells and nets -----------------------------------------------------------
# DEF carries no dont_touch, so the fixed layout takes it back from this list once its DEF is read. The spares
# that the fix uses are on it, so they are marked again.
set kept [open $out_dir/dont_touch.tsv w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $kept "inst\t[$inst getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $kept "net\t[$net getName]" }
}
close $kept
