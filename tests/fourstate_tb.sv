// ============================================================================
// fourstate_tb.sv  Known control outputs after reset, four-state
// ============================================================================
`timescale 1ns/1ps

module fourstate_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  // core_clk and reg_clk run, tck stays stopped and trst_n is held low, as
  // in mission use. Every data input is left unknown, so a control output that
  // depends on data without a valid qualifier shows up as X.
  localparam real CORE_HALF_NS = 0.588;
  localparam real REG_HALF_NS  = 5.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 400;

  logic core_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n  = 1'b0;
  logic trst_n;

  // trst_n powers up unknown and falls at 1 ns, so the asynchronous TAP
  // group sees the edge that an event-driven simulator needs
  initial begin
    trst_n = 1'bx;
    #1;
    trst_n = 1'b0;
  end

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(REG_HALF_NS)  reg_clk  = ~reg_clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         fetch_valid;
  logic [47:5]  fetch_addr;
  logic [8:0]   fetch_tag;
  logic         fill_ready;
  logic         argw_ready;
  logic         disp_valid;
  logic         disp_last;
  logic [255:0] disp_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic [15:0]  scan_out;

  barrow_cp dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .fetch_valid (fetch_valid),
    .fetch_ready (1'b1),
    .fetch_addr  (fetch_addr),
    .fetch_tag   (fetch_tag),
    .fill_valid  (1'b0),
    .fill_ready  (fill_ready),
    .fill_tag    (9'bx),
    .fill_data   (256'bx),
    .argw_valid  (1'b0),
    .argw_ready  (argw_ready),
    .argw_addr   (9'bx),
    .argw_fence  (6'bx),
    .argw_data   (128'bx),
    .disp_valid  (disp_valid),
    .disp_ready  (1'b1),
    .disp_last   (disp_last),
    .disp_data   (disp_data),
    .reg_req     (1'b0),
    .reg_we      (1'bx),
    .reg_addr    (16'bx),
    .reg_wdata   (32'bx),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .tck         (1'b0),
    .trst_n      (trst_n),
    .tap_tms     (1'bx),
    .tap_tdi     (1'bx),
    .tap_tdo     (tap_tdo),
    .tap_tdo_en  (tap_tdo_en),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'bx),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------
  // FOURSTATE_NO_CORE_RESET leaves rst_core_n high from time zero, which
  // shows that the check fails when a domain never sees its reset.
  initial begin
`ifdef FOURSTATE_NO_CORE_RESET
    rst_core_n = 1'b1;
`endif
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #1;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  logic [7:0] controls;
  int         unknown_samples;

  assign controls = {fetch_valid, fill_ready, argw_ready, disp_valid, disp_last, reg_ack, tap_tdo_en, tap_tdo};

  task automatic report_unknown(input int cycle);
    string      names [8];
    logic [7:0] value;
    logic       bit_value;
    names = '{"tap_tdo", "tap_tdo_en", "reg_ack", "disp_last", "disp_valid", "argw_ready", "fill_ready",
              "fetch_valid"};
    value = controls;
    for (int i = 7; i >= 0; i--) begin
      bit_value = value[i];
      if (bit_value !== 1'b0 && bit_value !== 1'b1) begin
        $display("unknown: %s = %b at %0.3f ns, cycle %0d after reset release", names[i], bit_value,
                 $realtime, cycle);
      end
    end
  endtask

  initial begin
    unknown_samples = 0;
    wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(controls)) begin
        if (unknown_samples < 4) begin
          report_unknown(cycle);
        end
        unknown_samples++;
      end
    end
    if (unknown_samples == 0) begin
      $display("FOURSTATE PASS: %0d core_clk cycles after reset, every control output known", CHECK_CYCLES);
      $finish;
    end else begin
      $display("FOURSTATE FAIL: %0d of %0d samples had an unknown control output", unknown_samples,
               CHECK_CYCLES);
      $fatal(1);
    end
  end

endmodule
