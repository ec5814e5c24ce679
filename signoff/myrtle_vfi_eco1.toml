# ==============================================================================
# myrtle_vfi_eco1.toml : sign-off configuration of the metal fix eco1
# ==============================================================================

include = ["signoff/myrtle_vfi.limits.toml", "signoff/power.toml"]
design  = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/myrtle_vfi.v"
def   = "build/eco1/flow/final.def"
gds   = "build/eco1/flow/final.gds"

# ---- Frozen layout -----------------------------------------------------------------
# Metal1 and the front-end fill that the GDS step draws are held by the GDS comparison with release 1.3 (make
# eco1-xor), since each via is filed under every layer it spans and Metal1 cannot be listed here.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "metal-only fix on the spare cells of release 1.3"

# ---- Goals of the fix ----------------------------------------------------------------
# No cell may change. The rerouted nets are bounded by the mapping (eco/eco1/map.tcl): 51 mapped nets, the 11 group
# ties that give up a spare input, and the fill.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 63

# ---- Macro pins ------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pf_rmw_*.u_ram.u_macro/A_DOUT*"]
reason = "the single-port SRAM's slow and fast Liberty set A_DOUT's capacitance limit to 6.4e-14 pF, the typical view's 64 fF written in farads; the SDC holds the pins to 64 fF"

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
reason = "MBIST selection, loaded into the engine only on the rising edge of the synchronised run bit and held by the TAP while run is set"

[[crossing]]
scheme = "other"
from   = ["u_mbist.fail_q", "u_mbist.fail_addr_q", "u_mbist.macro_q"]
to     = ["u_jtag_tap.dr_shift_q"]
reason = "MBIST result, held while done is set; MBIST_STATUS is valid only with its synchronised done bit, which software polls first"

# ---- Hand-off views and patterns ---------------------------------------------------
# make LAYOUT=eco1 views and make LAYOUT=eco1 tester-patterns build these from the fix's routed layout before the
# sign-off command runs.
[[rebuilt]]
committed = "views/eco1/*.lef"
built     = "build/eco1/flow/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built     = "build/eco1/flow/views/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built     = "build/eco1/flow/views/*.sdc"

[[rebuilt]]
committed = "patterns/eco1/*.vec"
built     = "build/eco1/tester/patterns/*.vec"

[[rebuilt]]
committed = "patterns/eco1/*.t*"
built     = "build/eco1/tester/patterns/*.t*"

# ---- Faults of the project's own checks -------------------------------------------
# Each is planted in a copy of the build and must make its check fail. The checks run with BUILT=1, so no stage
# of the layout is remade in the copy. The slower ones run only at a release. Every build and check runs with
# LAYOUT=eco1: it reads the fix's final layout, and the stages before it from the base layout, which the fix keeps.
[[fault]]
name    = "scan_chain_swapped"
build   = "make LAYOUT=eco1 fault-scan-chain"
command = "make LAYOUT=eco1 scan-check SCAN_STAGE=final BUILT=1"
says    = "FAIL connections    2 broken links"
needs   = ["build/eco1/flow/final.def"]

[[fault]]
name    = "scan_shift_broken_chain"
build   = "make LAYOUT=eco1 fault-scan-shift SCAN_STAGE=final BUILT=1"
command = "make LAYOUT=eco1 scan-sim SCAN_STAGE=final BUILT=1"
says    = "7 passed, 1 failed"
needs   = ["build/eco1/flow/final.odb"]
release = true

[[fault]]
name    = "mbist_data_bit"
build   = "make LAYOUT=eco1 fault-mbist-data"
command = "make LAYOUT=eco1 netlist-mbist"
says    = "ports passing March C-: 19 of 20"
needs   = ["build/eco1/flow/final.v"]
release = true

[[fault]]
name    = "mbist_port_skipped"
patch   = "tests/faults/mbist_skip_port.patch"
command = "make LAYOUT=eco1 netlist-mbist"
says    = "ports passing March C-: 19 of 20"
needs   = ["build/eco1/flow/final.v"]
release = true

[[fault]]
name    = "macro_test_address_pin"
build   = "make LAYOUT=eco1 fault-macro-address BUILT=1"
command = "make LAYOUT=eco1 macro-test BUILT=1"
says    = "MACRO_TEST FAIL: 1 failures in 87 patterns"
needs   = ["build/eco1/flow/final.v"]
release = true

[[fault]]
name    = "floorplan_macro_turned"
build   = "make LAYOUT=eco1 fault-floorplan"
command = "make LAYOUT=eco1 check-floorplan BUILT=1"
says    = "FAIL macro_orientation      u_pf_rmw_0.u_ram.u_macro R180"
needs   = ["build/flow/floorplan.def", "build/flow/placed.def"]

[[fault]]
name    = "clock_sram_on_root"
build   = "make LAYOUT=eco1 fault-clock-pin"
command = "make LAYOUT=eco1 clock-report"
says    = "FAIL  SRAM clock pin lead, 39 of 40 pins"
needs   = ["build/flow/cts.odb"]

[[fault]]
name    = "four_state_reset_lost"
build   = "make LAYOUT=eco1 fault-four-state"
command = "make LAYOUT=eco1 netlist-four-state"
says    = "out_valid x"
needs   = ["build/eco1/flow/final.v"]

[[fault]]
name    = "timing_model_arc_scaled"
build   = "make LAYOUT=eco1 fault-timing-model"
command = "make LAYOUT=eco1 check-timing-model"
says    = "FAIL slow: me_prev_valid clk setup_rising"
needs   = ["build/eco1/flow/views/myrtle_vfi.v", "build/eco1/flow/views/myrtle_vfi_slow.spef",
           "build/eco1/flow/views/myrtle_vfi_typ.spef", "build/eco1/flow/views/myrtle_vfi_fast.spef"]
release = true

[[fault]]
name    = "spare_group_removed"
build   = "make LAYOUT=eco1 fault-spare-group"
command = "make LAYOUT=eco1 spare-report BUILT=1"
says    = "FAIL groups         50 groups, expected 51"
needs   = ["build/eco1/flow/final.def"]

[[fault]]
name    = "decap_lost_in_refill"
build   = "make LAYOUT=eco1 fault-decap-refill"
command = "make LAYOUT=eco1 decap-report BUILT=1"
says    = "FAIL  decap kept    10 missing, 0 added, 0 moved"
needs   = ["build/eco1/flow/final.def", "build/flow/decap.def", "build/flow/reports/decap_bins.tsv"]
