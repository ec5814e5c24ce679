# ==============================================================================
# func.sdc : functional mode
# ==============================================================================

source constraints/clocks.sdc

# ---- Mode ---------------------------------------------------------------------
# Functional mode: the clock muxes pass clk and pclk, and the reset wrappers use their synchronisers.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: every macro takes its mission pins.
set_case_analysis 0 [get_pins */A_BIST_EN]
# Functional mode: the two-port macros take their mission pins on port B as well.
set_case_analysis 0 [get_pins */B_BIST_EN]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
