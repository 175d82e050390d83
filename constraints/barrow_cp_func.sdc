# ============================================================================
# barrow_cp_func.sdc  Mission mode
# ============================================================================

source constraints/clocks_functional.sdc
source constraints/common.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan enable is low outside scan shift, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Scan mode is low in mission use, so the ring enables follow the lanes and
# the TAP reset follows trst_n.
set_case_analysis 0 [get_ports scan_mode]

source constraints/ports_functional.sdc
