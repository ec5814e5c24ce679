# ==============================================================================
# test_clock.sdc : TCK, in every mode
# ==============================================================================

create_clock -name tck -period 50.000 [get_ports tck]
set_clock_uncertainty -setup 1.500 [get_clocks tck]
set_clock_uncertainty -hold  0.050 [get_clocks tck]
