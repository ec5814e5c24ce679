# ==============================================================================
# crossings.sdc : bounds between the asynchronous clocks
# ==============================================================================

# Every crossing ends in a synchroniser or a held handshake. Each direction is bounded by the faster clock's period, with
# the launch and capture tree delays left out, so the skew between the two stays bounded without a false path.

# ---- clk and pclk -------------------------------------------------------------
# Counters and status, held under a four-phase handshake
set_max_delay 8.417 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Field settings, held under a four-phase handshake
set_max_delay 8.417 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ---- clk and tck --------------------------------------------------------------
# MBIST done and busy into synchronisers, and the result held while done
set_max_delay 8.417 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# MBIST_CTRL run into a synchroniser, and the selection held
set_max_delay 8.417 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# ---- Scan chain starts --------------------------------------------------------
# scan_in carries data only in the scan modes, where tck clocks every chain. Outside them the first flop of a chain
# still runs on clk or pclk and its scan input check stays live, so scan_in gets one tck period in place of the
# crossing bound. scan_out needs no bound here, because its test_mode gate holds it low in these modes.
set_max_delay 50.000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {clk pclk}]
