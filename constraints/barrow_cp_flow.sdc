# ============================================================================
# barrow_cp_flow.sdc  Mission clocks with test pins free, for repair
# ============================================================================
# scan_en and scan_mode are left free, so the flow times and repairs the
# shift paths and the scan enable tree together with the mission paths.

source constraints/clocks_functional.sdc
source constraints/common.sdc
# The scan pins take the shift budget here (ports_functional.sdc), where the
# mission modes cut them.
set scan_pins_timed 1
source constraints/ports_functional.sdc
