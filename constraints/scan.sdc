# ==============================================================================
# scan.sdc : shared part of the scan modes
# ==============================================================================

# tck reaches every register through the clock muxes, and every port is timed against it.

# ---- Ports --------------------------------------------------------------------
source constraints/environment.sdc
source /opt/signoff/sdc.tcl

set period        [get_property [get_clocks tck] period]
set outside       [at_mean_arrival tck]
set_input_delay   {*}$outside -max [expr {0.40 * $period}] [all_inputs -no_clocks]
set_input_delay   {*}$outside -min 0.0                     [all_inputs -no_clocks]
set_output_delay  {*}$outside -max [expr {0.40 * $period}] [all_outputs]
set_output_delay  {*}$outside -min 0.0                     [all_outputs]
