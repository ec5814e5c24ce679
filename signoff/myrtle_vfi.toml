# ==============================================================================
# myrtle_vfi.toml : sign-off configuration of the block
# ==============================================================================

include = "signoff/myrtle_vfi.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/myrtle_vfi.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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
