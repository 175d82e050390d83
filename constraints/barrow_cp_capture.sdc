# ============================================================================
# barrow_cp_capture.sdc  Scan capture from the tester
# ============================================================================

source constraints/clocks_test.sdc
source constraints/common.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan enable is low for the capture pulse, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Scan mode is high on the tester, which keeps the rings' chip enables low
# and the SRAM contents unchanged during capture.
set_case_analysis 1 [get_ports scan_mode]
# trst_n is low on the tester, which holds the TAP in Test-Logic-Reset and
# its asynchronous group out of the capture paths.
set_case_analysis 0 [get_ports trst_n]

source constraints/ports_test.sdc
