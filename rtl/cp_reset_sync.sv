// ============================================================================
// cp_reset_sync.sv  Two-flop reset synchronizer
// ============================================================================

module cp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta_q;
  logic rst_q;

  // Assertion and release both pass the two stages, because no scan flop of
  // the library has an asynchronous reset
  always_ff @(posedge clk) begin
    meta_q <= ~rst_n;
    rst_q  <= meta_q;
  end

  assign rst = rst_q;

endmodule
