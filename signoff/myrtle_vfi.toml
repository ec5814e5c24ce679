# ==============================================================================
# myrtle_vfi.toml : sign-off configuration of the block
# ==============================================================================

include = ["signoff/myrtle_vfi.limits.toml", "signoff/power.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/myrtle_vfi.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ---- Power -----------------------------------------------------------------------
# The [power] table, with the chip's taps on the TopMetal1 straps, is generated from the die by
# scripts/power_sources.py (make power-sources) into signoff/power.toml, included above.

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
