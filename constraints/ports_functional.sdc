# ============================================================================
# ports_functional.sdc  Port budgets at mission rates
# ============================================================================
# Sourced after clocks, loads and case analysis, as the mean clock arrival
# at the registers needs all three.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

# The flow's global-route repairs set ::port_hold_margin (ps) to ask the
# core_clk input paths for more hold than the budget: routing moves the mean
# arrival that the budgets count from. Sign-off leaves it unset, and the
# minimum input delays are then 0.
set core_in_min [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]

set l2_in  [get_ports {fetch_ready fill_valid fill_tag[*] fill_data[*]}]
set l2_out [get_ports {fetch_valid fetch_addr[*] fetch_tag[*] fill_ready}]
set_input_delay  {*}$core_outside -max 640 $l2_in
set_input_delay  {*}$core_outside -min $core_in_min $l2_in
set_output_delay {*}$core_outside -max 640 $l2_out
set_output_delay {*}$core_outside -min 0   $l2_out

set argw_in  [get_ports {argw_valid argw_addr[*] argw_fence[*] argw_data[*]}]
set argw_out [get_ports {argw_ready}]
set_input_delay  {*}$core_outside -max 590 $argw_in
set_input_delay  {*}$core_outside -min $core_in_min $argw_in
set_output_delay {*}$core_outside -max 590 $argw_out
set_output_delay {*}$core_outside -min 0   $argw_out

set disp_in  [get_ports {disp_ready}]
set disp_out [get_ports {disp_valid disp_last disp_data[*]}]
set_input_delay  {*}$core_outside -max 470 $disp_in
set_input_delay  {*}$core_outside -min $core_in_min $disp_in
set_output_delay {*}$core_outside -max 470 $disp_out
set_output_delay {*}$core_outside -min 0   $disp_out

# scan_en changes only in scan shift, where the tester gives it 4.5 ns of
# the 10 ns period. It keeps the same 5.5 ns to the flops here, so that the
# flow's SDC, which leaves it free, sizes its tree for shift and not for a
# mission cycle. scan_mode is static in every mode and changes only between
# modes, so it gets the same budget. The mission modes hold both at 0.
set shift_period      10000
set scan_enable_delay [expr {4500 - $shift_period + $core_period}]
set scan_static_ports [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_outside -max $scan_enable_delay $scan_static_ports
set_input_delay  {*}$core_outside -min 0                  $scan_static_ports

# Scan pins carry no mission traffic, and the specification gives them a
# budget only in shift and capture. The flow's own SDC sets scan_pins_timed
# and gives them the same shift budget as scan_en, so that the pre-route
# repairs size the chain ends for shift.
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
if {[info exists scan_pins_timed] && $scan_pins_timed} {
    set_input_delay  {*}$core_outside -max $scan_enable_delay $scan_in_ports
    set_input_delay  {*}$core_outside -min 0                  $scan_in_ports
    set_output_delay {*}$core_outside -max $scan_enable_delay $scan_out_ports
    set_output_delay {*}$core_outside -min 0                  $scan_out_ports
} else {
    set_input_delay  {*}$core_outside -max 470 $scan_in_ports
    set_input_delay  {*}$core_outside -min 0   $scan_in_ports
    # With scan_en held at 0 in func, bist and tap, no flop selects its scan
    # input, so a scan_in value reaches no register and the pins are held.
    set_case_analysis 0 $scan_in_ports
    # scan_out gets no output delay here. The scan stage gates each chain
    # end with scan_mode, which these modes hold at 0, so the pins are a
    # constant 0.
}

# ----------------------------------------------------------------------------
# reg_clk interface
# ----------------------------------------------------------------------------
set reg_outside [at_mean_arrival reg_clk]

set reg_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside -max 4000 $reg_in
set_input_delay  {*}$reg_outside -min 0    $reg_in
set_output_delay {*}$reg_outside -max 4000 $reg_out
set_output_delay {*}$reg_outside -min 0    $reg_out

# ----------------------------------------------------------------------------
# tck interface
# ----------------------------------------------------------------------------
set tap_outside [at_mean_arrival tck]

set tap_in  [get_ports {tap_tms tap_tdi}]
set tap_out [get_ports {tap_tdo tap_tdo_en}]
set_input_delay  {*}$tap_outside -max 18000 $tap_in
set_input_delay  {*}$tap_outside -min 0     $tap_in
set_output_delay {*}$tap_outside -max 18000 $tap_out
set_output_delay {*}$tap_outside -min 0     $tap_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside  0 [get_ports rst_reg_n]
set_input_delay {*}$tap_outside  0 [get_ports trst_n]

# Each reset is asserted at any time and released through its domain's
# two-flop synchronizer, so only the delay to the first stage is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# An asynchronous input has no clock edge to hold against.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
# trst_n clears the TAP group directly, as 1149.1 requires, so its recovery
# is bounded like a crossing instead of timed against tck.
set_max_delay $core_period -ignore_clock_latency -from [get_ports trst_n]
# An asynchronous input has no clock edge to hold against.
set_false_path -hold -from [get_ports trst_n]
