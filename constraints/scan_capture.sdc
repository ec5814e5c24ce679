# ==============================================================================
# scan_capture.sdc : scan capture on tck
# ==============================================================================

source constraints/test_clock.sdc

# ---- Mode ---------------------------------------------------------------------
# Scan capture: the clock muxes pass tck to every register, and the reset wrappers pass their ports straight through.
set_case_analysis 1 [get_ports test_mode]
# Scan capture: the scan multiplexers select functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/scan.sdc
