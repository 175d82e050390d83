# ============================================================================
# barrow_cp_shift.sdc  Scan shift from the tester
# ============================================================================

source constraints/clocks_test.sdc
source constraints/common.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# scan_en stays free and is timed as an input, because a clock gate whose
# test enable is held at 1 passes no rising edge in the timer and would
# leave the gated chains untimed.

# Scan mode is high on the tester, which keeps the rings' chip enables low
# and the SRAM contents unchanged while the chains shift.
set_case_analysis 1 [get_ports scan_mode]
# trst_n is low on the tester, which holds the TAP in Test-Logic-Reset and
# its asynchronous group out of the chains' timing.
set_case_analysis 0 [get_ports trst_n]

source constraints/ports_test.sdc
