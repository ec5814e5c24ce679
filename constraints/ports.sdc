# ==============================================================================
# ports.sdc : port budgets in the functional modes
# ==============================================================================

source /opt/signoff/sdc.tcl

# ---- Motion-estimator streams ---------------------------------------------------
# These budgets count from the clock pin, so they name the clock alone.
set period        [get_property [get_clocks clk] period]
set me_inputs     [get_ports -filter "direction == input" me_*]
set me_outputs    [get_ports -filter "direction == output" me_*]
set_input_delay   -clock clk -max [expr {0.65 * $period}] $me_inputs
set_input_delay   -clock clk -min 0.0                     $me_inputs
set_output_delay  -clock clk -max [expr {0.65 * $period}] $me_outputs
set_output_delay  -clock clk -min 0.0                     $me_outputs

# ---- Output stream ------------------------------------------------------------
set outside       [at_mean_arrival clk]
set out_inputs    [get_ports -filter "direction == input" out_*]
set out_outputs   [get_ports -filter "direction == output" out_*]
set_input_delay   {*}$outside -max [expr {0.40 * $period}] $out_inputs
set_input_delay   {*}$outside -min 0.0                     $out_inputs
set_output_delay  {*}$outside -max [expr {0.40 * $period}] $out_outputs
set_output_delay  {*}$outside -min 0.0                     $out_outputs

# ---- APB ----------------------------------------------------------------------
set period        [get_property [get_clocks pclk] period]
set outside       [at_mean_arrival pclk]
set apb_inputs    [get_ports -filter "direction == input" apb_*]
set apb_outputs   [get_ports -filter "direction == output" apb_*]
set_input_delay   {*}$outside -max [expr {0.50 * $period}] $apb_inputs
set_input_delay   {*}$outside -min 0.0                     $apb_inputs
set_output_delay  {*}$outside -max [expr {0.50 * $period}] $apb_outputs
set_output_delay  {*}$outside -min 0.0                     $apb_outputs

# ---- JTAG and scan ports ------------------------------------------------------
# jtag_trst_n is among the inputs, so the TAP's reset release is timed on tck.
set period        [get_property [get_clocks tck] period]
set outside       [at_mean_arrival tck]
set test_inputs   [get_ports -filter "direction == input" {jtag_* scan_*}]
set test_outputs  [get_ports -filter "direction == output" {jtag_* scan_*}]
set_input_delay   {*}$outside -max [expr {0.40 * $period}] $test_inputs
set_input_delay   {*}$outside -min 0.0                     $test_inputs
set_output_delay  {*}$outside -max [expr {0.40 * $period}] $test_outputs
set_output_delay  {*}$outside -min 0.0                     $test_outputs

# ---- Asynchronous resets ------------------------------------------------------
# Each reset is clocked by its own domain at the clock edge, so that the port is timed. The bounds below replace
# its recovery timing.
set_input_delay   -clock clk  0.0 [get_ports rst_n]
set_input_delay   -clock pclk 0.0 [get_ports presetn]
# rst_n asserts asynchronously and its release is retimed by the core reset synchroniser, so the wire only needs a bound of one core period.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock because its release is resynchronised.
set_false_path -hold -from [get_ports rst_n]
# presetn asserts asynchronously and its release is retimed by the APB reset synchroniser, so the wire only needs a bound of one APB period.
set_max_delay [get_property [get_clocks pclk] period] -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold relation to any clock because its release is resynchronised.
set_false_path -hold -from [get_ports presetn]
