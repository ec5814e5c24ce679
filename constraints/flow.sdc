# ==============================================================================
# flow.sdc : constraints for placement and repair
# ==============================================================================

# Functional clocks and budgets with test_mode and scan_en left free, so that one set of constraints times the
# functional paths and the shift paths together, and hold repair covers both.

source constraints/clocks.sdc
source constraints/environment.sdc
source constraints/ports.sdc

# ---- Test controls -------------------------------------------------------------
# scan_en already has its tck budget from the port file. The functional clocks never see scan_en or test_mode move,
# because both are static outside the scan modes, so their paths are timed against tck alone.
set period        [get_property [get_clocks tck] period]
set outside       [at_mean_arrival tck]
set_input_delay   {*}$outside -max [expr {0.40 * $period}] [get_ports test_mode]
set_input_delay   {*}$outside -min 0.0                     [get_ports test_mode]
# scan_en and test_mode change only with the functional clocks stopped, so no functional register captures them.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks {clk pclk}]

source constraints/crossings.sdc

# ---- Scan chain ends ----------------------------------------------------------
# With test_mode free the last flops of the chains reach scan_out through the test_mode gates. The port carries data
# only in the scan modes, where tck clocks every chain, so those paths get one tck period in place of the crossing
# bound.
set_max_delay 50.000 -ignore_clock_latency -from [get_clocks {clk pclk}] -to [get_ports scan_out*]

# ---- pclk and tck ------------------------------------------------------------
# With test_mode free the APB registers see both clocks, so their own paths cross between them. The bound keeps
# them at the APB period.
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks tck]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks tck]
# The same paths in the other direction
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks pclk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks pclk]
