# ==============================================================================
# extract.tcl : sign-off parasitics of a routed layout
# ==============================================================================

source flow/setup.tcl

foreach file $lef_files { read_lef $file }
read_def $::env(FLOW_DEF)

# The router's own extraction put the clock branch of the ME port registers 0.08 ns earlier at the fast corner than
# sign-off's extractor with the kit's rules, which hid a hold miss, so the ECO is timed on the same extractor.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set stem $::env(FLOW_SPEF)
write_spef $stem.spef

# ---- Corner files -------------------------------------------------------------
# Sign-off times the slow corner with maximum RC and the fast corner with minimum RC, as the same extraction with
# its capacitance scaled by 1.12 and 0.88.
set channel [open $stem.spef]
set text [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} { error "$stem.spef: no *C_UNIT 1 PF line" }
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
file delete $stem.spef
