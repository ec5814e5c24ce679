# ==============================================================================
# jtag.sdc : TAP access beside functional traffic
# ==============================================================================

source constraints/clocks.sdc

# ---- Mode ---------------------------------------------------------------------
# TAP access runs beside functional traffic, so the clock muxes pass clk and pclk.
set_case_analysis 0 [get_ports test_mode]
# TAP access runs with the clock gates on their functional enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
