# ============================================================================
# clocks_functional.sdc  Mission-rate clocks and their crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 1176
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period 10000        [get_ports reg_clk]
create_clock -name tck      -period 40000        [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Register port handshake, reg_clk and core_clk
# ----------------------------------------------------------------------------
# The request and acknowledge pass two-flop synchronizers and the address and
# data they qualify are held stable, so one core_clk period bounds the path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no common edge to hold against.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Read data and the acknowledge return through the same handshake.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Asynchronous clocks have no common edge to hold against.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# BIST control and status, tck and core_clk
# ----------------------------------------------------------------------------
# The BIST run bit enters core_clk through a synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# Asynchronous clocks have no common edge to hold against.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# Done is synchronized into tck and the fail bits are stable once it is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Asynchronous clocks have no common edge to hold against.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
