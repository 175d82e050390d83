# ============================================================================
# barrow_cp_tap.sdc  TAP access at mission rate
# ============================================================================

source constraints/clocks_functional.sdc
source constraints/common.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan enable is low outside scan shift, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Scan mode is low during TAP access, so the TAP reset follows trst_n.
set_case_analysis 0 [get_ports scan_mode]
# The TAP is read and written while no March test runs, so the wrappers'
# multiplexers are held on the mission side. The select is a register, with
# a copy for each macro (named after the macro wrapper's select input), so
# the case is set on every copy's output, and QN high means the register
# holds 0.
set_case_analysis 1 [get_pins {u_mbist.bist_active_q_reg/QN u_ring_q*.bist_active_reg/QN u_argstore.u_arg_bank*.bist_active_reg/QN}]

source constraints/ports_functional.sdc
