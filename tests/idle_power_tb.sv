// ============================================================================
// idle_power_tb.sv  Activity dump around the top-level testbench
// ============================================================================
`timescale 1ns/1ps

module idle_power_tb;

  barrow_cp_tb bench ();

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  // The dump starts at +power_from_ns and runs on to the end of the run, so
  // the bench still judges the whole run. Verilator ignores $dumpoff, and
  // scripts/idle_power.sh cuts the dump at +power_to_ns instead. The line at
  // +power_to_ns shows that the run got that far.
  real   from_ns = 0.0;
  real   to_ns   = 0.0;
  string vcd     = "activity.vcd";

  initial begin
    void'($value$plusargs("power_vcd=%s", vcd));
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && to_ns > from_ns) begin
      #(from_ns);
      $dumpfile(vcd);
      $dumpvars(0, bench.dut);
      $display("POWER dump_start_ns %0.3f", $realtime);
      #(to_ns - from_ns);
      $display("POWER dump_end_ns %0.3f", $realtime);
    end
  end

endmodule
