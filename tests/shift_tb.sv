// ============================================================================
// shift_tb.sv  Scan shift through every chain of the netlist
// ============================================================================
`timescale 1ns/1ps

module shift_tb;

  // shift_chains.svh is written by scripts/shift_sim.sh from the chain order
  // file. It gives CHAINS, MAX_LENGTH, chain_length and check_elements.
  `include "shift_chains.svh"

  localparam real HALF_NS   = 5.0;
  localparam int  CYCLES    = MAX_LENGTH + 64;
  localparam int  SNAPSHOTS = 16;

  // --------------------------------------------------------------------------
  // Clocks and test controls
  // --------------------------------------------------------------------------
  // The three clock pins are driven from one tester clock with equal phase.
  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [15:0] scan_out;

  always #(HALF_NS) clock = ~clock;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  barrow_cp dut (
    .core_clk    (clock),
    .reg_clk     (clock),
    .tck         (clock),
    .rst_core_n  (1'b1),
    .rst_reg_n   (1'b1),
    .trst_n      (1'b0),
    .fetch_valid (),
    .fetch_ready (1'b0),
    .fetch_addr  (),
    .fetch_tag   (),
    .fill_valid  (1'b0),
    .fill_ready  (),
    .fill_tag    (9'd0),
    .fill_data   (256'd0),
    .argw_valid  (1'b0),
    .argw_ready  (),
    .argw_addr   (9'd0),
    .argw_fence  (6'd0),
    .argw_data   (128'd0),
    .disp_valid  (),
    .disp_ready  (1'b0),
    .disp_last   (),
    .disp_data   (),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .tap_tms     (1'b0),
    .tap_tdi     (1'b0),
    .tap_tdo     (),
    .tap_tdo_en  (),
    .scan_en     (scan_enable),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Stimulus and record
  // --------------------------------------------------------------------------
  // Each chain gets its own maximal-length sequence, so a chain that is one
  // flop short or long, or inverts once too often, cannot match by chance.
  logic stimulus [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  logic [22:0] lfsr [CHAINS];

  function automatic logic expected_at(int chain, int cycle, int position);
    int index;
    index = cycle - position + 1;
    if (index < 0) begin
      return 1'bx;
    end
    return stimulus[chain][index] ^ position[0];
  endfunction

  // --------------------------------------------------------------------------
  // Element check
  // --------------------------------------------------------------------------
  // After a rising edge, with the clocks low, flop k of a chain holds the
  // bit shifted in k - 1 edges earlier, inverted k times. A lockup is
  // transparent then and shows the value of the flop before it. Two flops
  // listed in the wrong order hold equal values half the time, so every
  // element is checked after each of the last SNAPSHOTS edges.
  int element_errors [CHAINS];
  int first_error_position [CHAINS];
  int last_edge;

  task automatic check_element(int chain, int position, logic value);
    logic expected;
    expected = expected_at(chain, last_edge, position);
    if (value !== expected) begin
      if (element_errors[chain] == 0) begin
        first_error_position[chain] = position;
      end
      element_errors[chain]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Activity dump
  // --------------------------------------------------------------------------
  // +activity=shift dumps the cycles after every chain is full, so that each
  // flop shifts random data. +activity=capture adds one capture cycle after
  // the check and dumps that cycle alone. Windows open and close with the
  // clock low.
  string activity = "";
  string activity_vcd = "activity.vcd";

  task automatic window_start(string name);
    if (activity == name) begin
      $dumpfile(activity_vcd);
      $dumpvars(0, dut);
      $display("ACTIVITY %s_start_ns %0.3f", name, $realtime);
    end
  endtask

  task automatic window_end(string name);
    if (activity == name) begin
      $display("ACTIVITY %s_end_ns %0.3f", name, $realtime);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int flush_errors [CHAINS];
  int compared [CHAINS];
  int failed;

  // The macros' read data are unknown until a read, which scan test never
  // makes, and the capture would spread X from them. Silicon holds some
  // value there, so the activity runs start them at 0.
  task automatic clear_read_data();
    dut.\u_ring_q0.u_sram .rd_out = '0;
    dut.\u_ring_q1.u_sram .rd_out = '0;
    dut.\u_ring_q2.u_sram .rd_out = '0;
    dut.\u_ring_q3.u_sram .rd_out = '0;
    dut.\u_ring_q4.u_sram .rd_out = '0;
    dut.\u_ring_q5.u_sram .rd_out = '0;
    dut.\u_ring_q6.u_sram .rd_out = '0;
    dut.\u_ring_q7.u_sram .rd_out = '0;
    dut.\u_argstore.u_arg_bank0.u_sram .rd_out = '0;
    dut.\u_argstore.u_arg_bank1.u_sram .rd_out = '0;
  endtask

  initial begin
    void'($value$plusargs("activity=%s", activity));
    void'($value$plusargs("activity_vcd=%s", activity_vcd));
    if (activity != "") begin
      clear_read_data();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 23'h5a5a5 ^ (23'(chain + 1) * 23'h1d3b7);
      element_errors[chain] = 0;
      flush_errors[chain] = 0;
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == MAX_LENGTH) begin
        window_start("shift");
      end

      // Inputs change while the clock is low
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[chain][cycle] = lfsr[chain][22];
        scan_in[chain] = lfsr[chain][22];
        lfsr[chain] = {lfsr[chain][21:0], lfsr[chain][22] ^ lfsr[chain][17]};
      end
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      @(negedge clock);
      #1;
      if (cycle >= CYCLES - SNAPSHOTS) begin
        last_edge = cycle;
        check_elements();
      end
    end
    window_end("shift");

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = chain_length(chain) - 1; cycle < CYCLES; cycle++) begin
        compared[chain]++;
        if (observed[chain][cycle] !== expected_at(chain, cycle, chain_length(chain))) begin
          flush_errors[chain]++;
        end
      end
      report_chain(chain);
    end

    if (failed == 0) begin
      $display("SHIFT PASS: %0d chains, %0d cycles at %0.1f ns", CHAINS, CYCLES, 2 * HALF_NS);
    end else begin
      $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end

    // One capture cycle
    if (activity == "capture") begin
      scan_enable = 1'b0;
      window_start("capture");
      @(negedge clock);
      #1;
      window_end("capture");
      #1;
      scan_enable = 1'b1;
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  // A failing chain is matched against other lengths and polarities, which
  // tells a short or long chain from a broken one.
  task automatic report_chain(int chain);
    int matched_length;
    logic matched_inversion;
    bit match;
    matched_length = -1;
    matched_inversion = 1'b0;

    if (flush_errors[chain] == 0 && element_errors[chain] == 0) begin
      $display("chain %2d  length %4d  flush %4d bits ok  elements ok  PASS",
               chain, chain_length(chain), compared[chain]);
      return;
    end

    failed++;
    for (int length = 1; length <= MAX_LENGTH + 8 && matched_length < 0; length++) begin
      for (int inversion = 0; inversion < 2 && matched_length < 0; inversion++) begin
        match = 1'b1;
        for (int cycle = MAX_LENGTH + 8; cycle < CYCLES; cycle++) begin
          if (observed[chain][cycle] !== (stimulus[chain][cycle - length + 1] ^ inversion[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          matched_length = length;
          matched_inversion = inversion[0];
        end
      end
    end

    $display("chain %2d  length %4d  flush %4d of %4d bits wrong  elements %4d wrong  FAIL",
             chain, chain_length(chain), flush_errors[chain], compared[chain], element_errors[chain]);
    if (element_errors[chain] != 0) begin
      $display("          first wrong element at position %0d", first_error_position[chain]);
    end
    if (matched_length >= 0) begin
      $display("          scan_out follows scan_in %0d edges later, %0s, against %0d edges, %0s",
               matched_length, matched_inversion ? "inverted" : "not inverted",
               chain_length(chain), chain_length(chain) % 2 ? "inverted" : "not inverted");
    end else begin
      $display("          scan_out matches no chain length up to %0d", MAX_LENGTH + 8);
    end
  endtask

endmodule
