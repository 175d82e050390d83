# ============================================================================
# barrow_cp.toml  Sign-off configuration of the barrow_cp level
# ============================================================================

include = "signoff/barrow_cp.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/barrow_cp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/barrow_cp_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/barrow_cp_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/barrow_cp_bist.sdc"]

[[mode]]
name = "tap"
sdc  = ["constraints/barrow_cp_tap.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
[[fault]]
patch = "tests/faults/ring_stuck_bit.patch"
fails = "bench"
