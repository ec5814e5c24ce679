# ==============================================================================
# check_timing_model.tcl : port timing of the routed netlist
# ==============================================================================

source flow/setup.tcl

set corner  $::env(CHECK_CORNER)
set slew    $::env(CHECK_SLEW)
set other   $::env(CHECK_OTHER_SLEW)
set fastest $::env(CHECK_HOLD_OTHER_SLEW)
set load    $::env(CHECK_LOAD)

# ---- Corner libraries ---------------------------------------------------------
set suffix       [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty [view lib sg13g2_stdcell_$suffix.lib]
foreach name $macro_names { read_liberty [view lib ${name}_$macro_suffix.lib] }

# ---- Netlist and constraints --------------------------------------------------
read_verilog $::env(CHECK_NETLIST)
link_design $top

# The model is written without the block's driving cell, and Liberty can't carry a max-delay bound that starts at a
# port, so the reference leaves out both and times those ports against their capture clock.
rename set_driving_cell block_driving_cell
proc set_driving_cell {args} {}
rename set_max_delay block_max_delay
proc set_max_delay {args} {
    set index [lsearch -exact $args -from]
    if {$index >= 0 && [sta::object_type [lindex $args $index+1 0]] eq "Port"} { return }
    block_max_delay {*}$args
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename block_driving_cell set_driving_cell
rename set_max_delay {}
rename block_max_delay set_max_delay

set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# ---- Port conditions ----------------------------------------------------------
# The top adds its own uncertainty, so the block's is taken out.
set clock_ports {}
foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs  {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
set_input_transition $slew [all_inputs]

# The model builder times each input's setup with every other data input at the largest slew of its tables, and its
# hold with them at the smallest, since gates that several inputs share pass that slew on. The reference takes the
# same context, one input at a time.
set_input_transition $other $inputs
set_load $load $outputs

# ---- Port list ----------------------------------------------------------------
set record [open $::env(CHECK_OUT) w]
foreach port [get_ports *] {
    set kind [expr {[get_full_name $port] in $clock_ports ? "clock" : [get_property $port direction]}]
    puts $record "port\t[get_full_name $port]\t$kind"
}

# ---- Setup and hold of inputs -------------------------------------------------
# The input is launched at the clock's rising edge at time zero. Setup is the capture edge less the slack, and hold
# the negated capture edge less the slack, with the hold edge one period before the setup edge. The model keeps the
# derates in these checks.
proc check_inputs {clock role_kept other} {
    set period [expr {[$clock period] * 1e9}]
    lassign [lmap time [$clock waveform] { expr {$time * 1e9} }] rise_time fall_time
    if {$rise_time != 0.0} { error "[get_full_name $clock] does not rise at time zero" }
    foreach port $::inputs {
        set_input_transition $::slew $port
        foreach edge {rise fall} {
            set setup_edge [expr {$edge eq "rise" ? $period : $fall_time}]
            foreach data {rise fall} {
                foreach {check role capture} [list max setup $setup_edge min hold [expr {$setup_edge - $period}]] {
                    if {$role ne $role_kept} continue
                    set ends [find_timing_paths -${data}_from $port -${edge}_to $clock -path_delay $check \
                                  -group_path_count 1 -endpoint_path_count 1]
                    foreach end $ends {
                        if {[$end is_unconstrained] || [$end is_output_delay]} continue
                        set slack [expr {[$end slack] * 1e9}]
                        set value [expr {$role eq "setup" ? $capture - $slack : -$capture - $slack}]
                        puts $::record [format "arc\t%s\t%s\t%s_%s\t%s\t%.5f" [get_full_name $port] \
                            [get_full_name $clock] $role [dict get {rise rising fall falling} $edge] $data $value]
                    }
                }
            }
        }
        set_input_transition $other $port
    }
}

# ---- Clock to output ----------------------------------------------------------
# The model's delay arcs are free of derates, since the top derates them as cells.
proc check_outputs {clock} {
    lassign [lmap time [$clock waveform] { expr {$time * 1e9} }] rise_time fall_time
    foreach port $::outputs {
        foreach edge {rise fall} {
            set launch [expr {$edge eq "rise" ? $rise_time : $fall_time}]
            foreach data {rise fall} {
                foreach {check role} {max late min early} {
                    set ends [find_timing_paths -${edge}_from $clock -${data}_to $port -path_delay $check \
                                  -group_path_count 1 -endpoint_path_count 1]
                    foreach end $ends {
                        if {[$end is_unconstrained]} continue
                        set value [expr {[$end data_arrival_time] * 1e9 - $launch}]
                        puts $::record [format "arc\t%s\t%s\t%s_%s\t%s\t%.5f" [get_full_name $port] \
                            [get_full_name $clock] $role [dict get {rise rising fall falling} $edge] $data $value]
                    }
                }
            }
        }
    }
}

# ---- One clock at a time ------------------------------------------------------
# Each set_input_delay and set_output_delay below replaces the delays of every other clock on its ports.
foreach {role context} [list setup $other hold $fastest] {
    set_input_transition $context $inputs
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock $inputs
        set_output_delay 0 -clock $clock $outputs
        check_inputs $clock $role $context
    }
}
set_input_transition $other $inputs

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    check_outputs $clock
}
close $record
