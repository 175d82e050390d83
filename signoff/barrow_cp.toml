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
# Functional ports in scan test
# ----------------------------------------------------------------------------
# The tester drives and strobes every pin in shift and capture, with the scan
# pins' budget against the pin's own clock.
[[timing.port]]
name      = "fill_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "fetch_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "argw_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "disp_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "tap_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_core_n"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_reg_n"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "trst_n"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Bump feed points from flow/bump_feeds.tcl (make bump_feeds) for the die of
# the current floorplan; they change with the outline until RTL freeze.
[power]
sources.VDD = [
    ["M9", 39.760, 33.885],
    ["M9", 39.760, 37.885],
    ["M9", 39.760, 41.885],
    ["M9", 28.960, 33.885],
    ["M9", 28.960, 37.885],
    ["M9", 28.960, 41.885],
    ["M9", 136.960, 33.885],
    ["M9", 136.960, 37.885],
    ["M9", 136.960, 41.885],
    ["M9", 126.160, 33.885],
    ["M9", 126.160, 37.885],
    ["M9", 126.160, 41.885],
    ["M9", 234.160, 33.885],
    ["M9", 234.160, 37.885],
    ["M9", 234.160, 41.885],
    ["M9", 82.960, 83.885],
    ["M9", 82.960, 87.885],
    ["M9", 82.960, 91.885],
    ["M9", 180.160, 83.885],
    ["M9", 180.160, 87.885],
    ["M9", 180.160, 91.885],
    ["M9", 39.760, 133.885],
    ["M9", 39.760, 137.885],
    ["M9", 39.760, 141.885],
    ["M9", 28.960, 133.885],
    ["M9", 28.960, 137.885],
    ["M9", 28.960, 141.885],
    ["M9", 136.960, 133.885],
    ["M9", 136.960, 137.885],
    ["M9", 136.960, 141.885],
    ["M9", 126.160, 133.885],
    ["M9", 126.160, 137.885],
    ["M9", 126.160, 141.885],
    ["M9", 234.160, 133.885],
    ["M9", 234.160, 137.885],
    ["M9", 234.160, 141.885]
]
sources.VSS = [
    ["M9", 79.760, 33.885],
    ["M9", 79.760, 37.885],
    ["M9", 79.760, 41.885],
    ["M9", 187.760, 33.885],
    ["M9", 187.760, 37.885],
    ["M9", 187.760, 41.885],
    ["M9", 176.960, 33.885],
    ["M9", 176.960, 37.885],
    ["M9", 176.960, 41.885],
    ["M9", 36.560, 83.885],
    ["M9", 36.560, 87.885],
    ["M9", 36.560, 91.885],
    ["M9", 25.760, 83.885],
    ["M9", 25.760, 87.885],
    ["M9", 25.760, 91.885],
    ["M9", 133.760, 83.885],
    ["M9", 133.760, 87.885],
    ["M9", 133.760, 91.885],
    ["M9", 230.960, 83.885],
    ["M9", 230.960, 87.885],
    ["M9", 230.960, 91.885],
    ["M9", 79.760, 133.885],
    ["M9", 79.760, 137.885],
    ["M9", 79.760, 141.885],
    ["M9", 187.760, 133.885],
    ["M9", 187.760, 137.885],
    ["M9", 187.760, 141.885],
    ["M9", 176.960, 133.885],
    ["M9", 176.960, 137.885],
    ["M9", 176.960, 141.885]
]
