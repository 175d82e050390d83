// ============================================================================
// cp_rr_arbiter.sv  Round-robin arbiter with registered pointer
// ============================================================================

module cp_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // Requesters above the last winner come first
  logic [WIDTH-1:0] mask_q;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pick_masked;
  logic [WIDTH-1:0] pick_any;
  logic             seen_masked;
  logic             seen_any;

  assign masked = request & mask_q;

  always_comb begin
    seen_masked = 1'b0;
    seen_any    = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      pick_masked[i] = masked[i] && !seen_masked;
      pick_any[i]    = request[i] && !seen_any;
      seen_masked    = seen_masked || masked[i];
      seen_any       = seen_any || request[i];
    end
  end

  assign grant = seen_masked ? pick_masked : pick_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_q <= '1;
    end else if (advance && |request) begin
      mask_q <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
