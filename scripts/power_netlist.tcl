# ==============================================================================
# power_netlist.tcl : stage netlist and pin table for activity
# ==============================================================================

read_db $::env(POWER_DB)
write_verilog $::env(POWER_NETLIST)

# ---- Pin table ----------------------------------------------------------------
# One line a signal net: its name, then instance, pin, direction and signal use of every cell pin on it.
set table [open $::env(POWER_PINS) w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType] [[$iterm getMTerm] getSigType]"
    }
    puts $table [join [concat [list [$net getName]] $pins] \t]
}
close $table
