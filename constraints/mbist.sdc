# ==============================================================================
# mbist.sdc : memory test at core speed
# ==============================================================================

source constraints/clocks.sdc

# ---- Mode ---------------------------------------------------------------------
# Memory test runs on the functional clocks, so the clock muxes pass clk and pclk.
set_case_analysis 0 [get_ports test_mode]
# Memory test runs with the clock gates on their functional enables.
set_case_analysis 0 [get_ports scan_en]
# Memory test: every macro takes its BIST pins, so the paths from the MBIST engine are timed.
set_case_analysis 1 [get_pins */A_BIST_EN]
# Memory test: the two-port macros take their BIST pins on port B as well.
set_case_analysis 1 [get_pins */B_BIST_EN]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
