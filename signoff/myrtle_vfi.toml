# ==============================================================================
# myrtle_vfi.toml : sign-off configuration of the block
# ==============================================================================

include = ["signoff/myrtle_vfi.limits.toml", "signoff/power.toml", "signoff/macro_power.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/myrtle_vfi.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ---- Power -----------------------------------------------------------------------
# The [power] table, with the chip's taps on the TopMetal1 straps, is generated from the die by
# scripts/power_sources.py (make power-sources) into signoff/power.toml, included above.
# signoff/macro_power.toml adds the SRAM power that the analysis misses, because it weights each macro state by
# the product of the enable duties. It is generated from the workload's counted enable states by
# scripts/macro_power.py (make macro-count macro-power-toml), and make macro-power-check compares a run with it.

# ---- Goals of release 2.0 -----------------------------------------------------------
# Power of the workload with each SRAM's accesses counted from its enable states: at most 90% of release 1.4's
# 38.2 mW counted the same way. The workload may not take longer than in release 1.4.
[[goal]]
figure = "power_mw"
max    = 34.4

[[goal]]
figure = "bench_field_cycles"
max    = 498741

# ---- Macro pins ------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pf_rmw_*.u_ram.u_macro/A_DOUT*"]
reason = "the platform's Liberty of the single-port SRAM, which the flow reads, sets A_DOUT's capacitance limit to 6.4e-14 pF at all three corners, which no load meets, while the kit's own Liberty gives 0.064 pF at all three; the SDC holds the pins to 64 fF"

# ---- Timing modes --------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc  = ["constraints/jtag.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/scan_capture.sdc"]

# ---- Scan ------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# ---- Structure -------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches join the scan chains where the functional clock domain changes"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]",
          "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]",
          "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are decoded on apb_addr[11:2] and hold at most 16 bits, so the byte offset and the upper data half are not read"

# ---- Crossings -------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["scan_capture"]
reason = "in test_mode the reset wrappers pass the reset ports straight to the registers, and the tester holds them inactive around capture"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func", "mbist", "jtag"]
reason = "asynchronous resets, released through the two-flop reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.settings_req_q", "u_apb_regs.settings_idle_q", "u_apb_regs.snapshot_req_q",
          "u_apb_regs.snapshot_idle_q", "u_jtag_tap.ctrl_run_q", "u_mbist.done_q", "u_mbist.hold_q"]
reason = "four-phase handshake levels and MBIST run, done and busy levels, each through sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.send_width_q", "u_apb_regs.send_height_q", "u_apb_regs.send_threshold_q"]
reason = "field settings held on the APB side while the synchronised request is up; the core loads them on that request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.hold_running_q", "u_apb_regs.hold_busy_q", "u_apb_regs.hold_fields_q",
          "u_apb_regs.hold_count_err_q", "u_apb_regs.hold_phase_err_q", "u_apb_regs.hold_flag_err_q"]
reason = "status snapshot held on the core side while the synchronised request is up; the APB side loads it on that request"

[[crossing]]
scheme = "qualified"
from   = ["u_jtag_tap.ctrl_macro_q", "u_jtag_tap.ctrl_port_q"]
reason = "MBIST selection, changed only by an Update-DR of MBIST_CTRL at the falling tck edge that also sets run; the engine loads it at the clk edge that starts a test, three clk cycles after run rises with busy clear, and ignores it until run falls, and the interface allows no other write of MBIST_CTRL in those three cycles (the shortest DR scan between two Update-DRs takes five tck cycles, 250 ns at 20 MHz)"

[[crossing]]
scheme = "other"
from   = ["u_mbist.fail_q", "u_mbist.fail_addr_q", "u_mbist.macro_q"]
to     = ["u_jtag_tap.dr_shift_q"]
reason = "MBIST result, held while done is set; MBIST_STATUS is valid only with its synchronised done bit, which software polls first"

# ---- Hand-off views and patterns ---------------------------------------------------
# make views and make tester-patterns build these from the routed layout before the sign-off command runs.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/flow/views/*.sdc"

[[rebuilt]]
committed = "patterns/*.vec"
built     = "build/tester/patterns/*.vec"

[[rebuilt]]
committed = "patterns/*.t*"
built     = "build/tester/patterns/*.t*"

# ---- Faults of the project's own checks -------------------------------------------
# Each is planted in a copy of the build and must make its check fail. The checks run with BUILT=1, so no stage
# of the layout is remade in the copy. The slower ones run only at a release.
[[fault]]
name    = "scan_chain_swapped"
build   = "make fault-scan-chain"
command = "make scan-check SCAN_STAGE=final BUILT=1"
says    = "FAIL connections    2 broken links"
needs   = ["build/flow/final.def"]

[[fault]]
name    = "scan_shift_broken_chain"
build   = "make fault-scan-shift SCAN_STAGE=final BUILT=1"
command = "make scan-sim SCAN_STAGE=final BUILT=1"
says    = "7 passed, 1 failed"
needs   = ["build/flow/final.odb"]
release = true

[[fault]]
name    = "mbist_data_bit"
build   = "make fault-mbist-data"
command = "make netlist-mbist"
says    = "ports passing March C-: 19 of 20"
needs   = ["build/flow/final.v"]
release = true

[[fault]]
name    = "mbist_port_skipped"
patch   = "tests/faults/mbist_skip_port.patch"
command = "make netlist-mbist"
says    = "ports passing March C-: 19 of 20"
needs   = ["build/flow/final.v"]
release = true

[[fault]]
name    = "macro_test_address_pin"
build   = "make fault-macro-address BUILT=1"
command = "make macro-test BUILT=1"
says    = "MACRO_TEST FAIL: 1 failures in 87 patterns"
needs   = ["build/flow/final.v"]
release = true

[[fault]]
name    = "floorplan_macro_turned"
build   = "make fault-floorplan"
command = "make check-floorplan BUILT=1"
says    = "FAIL macro_orientation      u_pf_rmw_0.u_ram.u_macro R180"
needs   = ["build/flow/floorplan.def", "build/flow/placed.def"]

[[fault]]
name    = "clock_sram_on_root"
build   = "make fault-clock-pin"
command = "make clock-report"
says    = "FAIL  SRAM clock pin lead, 39 of 40 pins"
needs   = ["build/flow/cts.odb"]

[[fault]]
name    = "four_state_reset_lost"
build   = "make fault-four-state"
command = "make netlist-four-state"
says    = "out_valid x"
needs   = ["build/flow/final.v"]

[[fault]]
name    = "timing_model_arc_scaled"
build   = "make fault-timing-model"
command = "make check-timing-model"
says    = "FAIL slow: me_prev_valid clk setup_rising"
needs   = ["build/flow/views/myrtle_vfi.v", "build/flow/views/myrtle_vfi_slow.spef",
           "build/flow/views/myrtle_vfi_typ.spef", "build/flow/views/myrtle_vfi_fast.spef"]
release = true

[[fault]]
name    = "spare_group_removed"
build   = "make fault-spare-group"
command = "make spare-report BUILT=1"
says    = "FAIL groups         48 groups, expected 49"
needs   = ["build/flow/final.def"]

[[fault]]
name    = "decap_lost_in_refill"
build   = "make fault-decap-refill"
command = "make decap-report BUILT=1"
says    = "FAIL  decap kept    10 missing, 0 added, 0 moved"
needs   = ["build/flow/final.def", "build/flow/decap.def", "build/flow/reports/decap_bins.tsv"]
