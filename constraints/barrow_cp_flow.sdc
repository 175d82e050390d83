# ============================================================================
# barrow_cp_flow.sdc  Mission clocks with test pins free, for repair
# ============================================================================
# scan_en and scan_mode are left free, so the flow times and repairs the
# shift paths and the scan enable tree together with the mission paths.

source constraints/clocks_functional.sdc
source constraints/common.sdc
source constraints/ports_functional.sdc
