# ==============================================================================
# scan_shift.sdc : scan shift on tck
# ==============================================================================

source constraints/test_clock.sdc

# ---- Mode ---------------------------------------------------------------------
# Scan shift: the clock muxes pass tck to every register, and the reset wrappers pass their ports straight through.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: the scan multiplexers select the chain and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

source constraints/scan.sdc
