# ==============================================================================
# clocks.sdc : functional clocks
# ==============================================================================

# ---- Core clock ---------------------------------------------------------------
create_clock -name clk -period 8.417 [get_ports clk]
set_clock_uncertainty -setup 0.253 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# ---- APB clock ----------------------------------------------------------------
create_clock -name pclk -period 20.000 [get_ports pclk]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold  0.050 [get_clocks pclk]

# ---- Test clock ---------------------------------------------------------------
source constraints/test_clock.sdc
