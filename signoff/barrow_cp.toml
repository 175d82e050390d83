# ============================================================================
# barrow_cp.toml  Sign-off configuration of the barrow_cp level
# ============================================================================

include = ["signoff/barrow_cp.limits.toml", "signoff/barrow_cp.feeds.toml"]
design  = "design.json"
patience = 4

# The hand-off stage; -D stage=9_final judges the database before the ECO.
[vars]
stage = "10_eco"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/$stage.odb"
gds   = "build/flow/$stage.gds"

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
reason = "the flow stitches the scan chains after placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_chain*_lockup*"]
reason = "DLLx1 lockup latches that the scan stage places where a chain passes from one clock to another"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the two low bits of the byte address are ignored"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
to     = ["u_reset_core.meta_q_reg", "u_reset_reg.meta_q_reg"]
modes  = ["func"]
reason = "each pin reaches only the two-flop reset synchronizer of its own domain"

# BIST and TAP access run the functional clocks, so the resets cross as in
# mission mode. Shift and capture time them against the tester clock.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
to     = ["u_reset_core.meta_q_reg", "u_reset_reg.meta_q_reg"]
modes  = ["bist", "tap"]
reason = "each pin reaches only the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
modes  = ["func", "bist", "tap"]
reason = "IEEE 1149.1 has trst_n clear the TAP group asynchronously, so it reaches their reset pins with no synchronizer, and the SDC bounds its release to one core_clk period"

# ----------------------------------------------------------------------------
# Register port handshake, reg_clk and core_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.req_level_q_reg"]
to     = ["u_req_sync.meta_q_reg"]
reason = "request level of the four-phase handshake into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_q_reg"]
to     = ["u_ack_sync.meta_q_reg"]
reason = "acknowledge level of the four-phase handshake into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.req_we_q_reg", "u_regport.req_addr_q*", "u_regport.req_wdata_q*"]
reason = "request fields change only when cp_regport takes a request, which waits for the acknowledge level to fall, so they hold from the rise of the request level until cp_regs has seen it fall, through a reset of either side, and cp_regs takes them once the synchronized level is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata_q*"]
reason = "read data change only in an access that cp_regs performs, which needs the request level seen low since the last acknowledge and since any core reset, so they hold while cp_regport can see the acknowledge level high, and cp_regport takes them once the synchronized level is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.performed_q_reg"]
reason = "the performed flag rises only with the acknowledge level and otherwise changes only by falling at a core reset, possibly while cp_regport still sees the acknowledge; cp_regport samples it into reg_ack_q alone once the synchronized level is seen, so a sample taken as it falls resolves within a reg_clk cycle to an acknowledge or a retry"

# ----------------------------------------------------------------------------
# BIST control and status, tck and core_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.run_q_reg"]
to     = ["u_run_sync.meta_q_reg"]
reason = "MBIST_CTRL run bit into core_clk, straight from its flop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done_q_reg"]
to     = ["u_done_sync.meta_q_reg"]
reason = "BIST done into tck"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail_q*"]
reason = "fail bits change only at the core_clk edge on which done rises, a whole run of 3,208 core_clk cycles after done last fell at a run start or a core reset, neither of which touches them; MBIST_STATUS captures them only with the synchronized done high, which has fallen by then once tck has given two edges since done fell"

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["scan_mode", "scan_en"]
reason = "test controls, held at 0 in mission use, BIST and TAP access, and driven by the tester in scan test, where one source clocks every domain"

# The chain that passes through all three domains ends on a tck flop, a bit
# of the TAP's data register (chain 10 of the chain-order hand-off), while
# the tester strobes scan_out against core_clk. One tester source drives
# every clock in shift, and the port carries nothing in mission use. The
# bit follows the placement (31 in run 8, 15 in run 9), so the entry names
# every bit of the register.
[[crossing]]
scheme = "other"
from   = ["u_tap.dr_shift_q*_reg"]
to     = ["scan_out"]
reason = "scan_out is read only by the tester in shift, where one 10 ns source drives every clock"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
[[fault]]
patch = "tests/faults/ring_stuck_bit.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Activity over the measured window of the sustained workload, at the
# typical corner in mission mode. The bump feed points are in the included
# signoff/barrow_cp.feeds.toml, which make bump_feeds writes for this outline.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
mode     = "func"
