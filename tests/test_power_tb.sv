// ============================================================================
// test_power_tb.sv  First BIST pass and its activity dump
// ============================================================================
`timescale 1ns/1ps

module test_power_tb;

  barrow_cp_tb bench ();

  // --------------------------------------------------------------------------
  // First pass
  // --------------------------------------------------------------------------
  // Argument bank 0 is enabled in every cycle of the first pass, and the
  // controller's pass flop rises as the second pass begins. The window runs
  // from the last rising edge of the enable before that to the rise of the
  // pass flop. The scan flop has only an inverted output.
  wire bank_enable = bench.dut.\u_argstore.u_arg_bank0.u_sram .ce_in;
  wire second_pass = ~bench.dut.\u_mbist.pass_q_reg .QN;

  realtime enable_rise = 0.0;
  logic    enable_before = 1'b0;
  logic    pass_before = 1'b0;
  bit      found = 1'b0;

  always @(posedge bench.core_clk) begin
    if (bank_enable === 1'b1 && enable_before !== 1'b1) begin
      enable_rise = $realtime;
    end
    if (bench.bist_started && !found && second_pass === 1'b1 && pass_before === 1'b0) begin
      $display("FIGURE bist_pass1_start_ns %0.3f", enable_rise);
      $display("FIGURE bist_pass1_end_ns %0.3f", $realtime);
      found = 1'b1;
    end
    enable_before = bank_enable;
    pass_before = second_pass;
  end

  // --------------------------------------------------------------------------
  // Dump
  // --------------------------------------------------------------------------
  // The dump does not stop at $dumpoff in Verilator, and the bench runs
  // mission traffic for about 90 us after the test. The dump run therefore
  // ends 10 ns after the window, and scripts/test_power.sh cuts it there.
  // The run without a dump shows that the bench passes.
  real   from_ns = 0.0;
  real   to_ns   = 0.0;
  string vcd     = "bist.vcd";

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
      #10;
      $dumpflush;
      $finish;
    end
  end

endmodule
