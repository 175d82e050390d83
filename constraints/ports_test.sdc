# ============================================================================
# ports_test.sdc  Port budgets for scan shift and capture
# ============================================================================
# Every pin is driven and strobed by the tester in these modes. Functional
# pins take the scan-pin budget of 4.5 ns against their own domain's clock.

source /opt/signoff/sdc.tcl

set tester_budget 4500

# ----------------------------------------------------------------------------
# core_clk pins
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set core_in [get_ports {scan_en scan_mode scan_in[*] rst_core_n fetch_ready fill_valid fill_tag[*] fill_data[*]
                        argw_valid argw_addr[*] argw_fence[*] argw_data[*] disp_ready}]
set core_out [get_ports {scan_out[*] fetch_valid fetch_addr[*] fetch_tag[*] fill_ready argw_ready
                         disp_valid disp_last disp_data[*]}]
set_input_delay  {*}$core_outside -max $tester_budget $core_in
set_input_delay  {*}$core_outside -min 0              $core_in
set_output_delay {*}$core_outside -max $tester_budget $core_out
set_output_delay {*}$core_outside -min 0              $core_out

# ----------------------------------------------------------------------------
# reg_clk pins
# ----------------------------------------------------------------------------
set reg_outside [at_mean_arrival reg_clk]

set reg_in  [get_ports {rst_reg_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside -max $tester_budget $reg_in
set_input_delay  {*}$reg_outside -min 0              $reg_in
set_output_delay {*}$reg_outside -max $tester_budget $reg_out
set_output_delay {*}$reg_outside -min 0              $reg_out

# ----------------------------------------------------------------------------
# tck pins
# ----------------------------------------------------------------------------
set tap_outside [at_mean_arrival tck]

set tap_in  [get_ports {trst_n tap_tms tap_tdi}]
set tap_out [get_ports {tap_tdo tap_tdo_en}]
set_input_delay  {*}$tap_outside -max $tester_budget $tap_in
set_input_delay  {*}$tap_outside -min 0              $tap_in
set_output_delay {*}$tap_outside -max $tester_budget $tap_out
set_output_delay {*}$tap_outside -min 0              $tap_out
