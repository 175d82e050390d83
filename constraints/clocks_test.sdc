# ============================================================================
# clocks_test.sdc  Tester clocks for scan shift and capture
# ============================================================================
# The tester drives all three clock pins from one 100 MHz source, so the
# domains are synchronous here and every crossing is timed as a normal path.

set tester_period 10000
create_clock -name core_clk -period $tester_period [get_ports core_clk]
create_clock -name reg_clk  -period $tester_period [get_ports reg_clk]
create_clock -name tck      -period $tester_period [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
