// ============================================================================
// cp_fence.sv  Fence counters, release vector and overflow flags
// ============================================================================

module cp_fence #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Decrements from the argument store
  input  logic                    fence_dec_valid,
  input  logic [5:0]              fence_dec_id,

  // ARM from the lanes
  input  logic [LANES-1:0]        arm_valid,
  input  logic [LANES-1:0][5:0]   arm_fence,
  input  logic [LANES-1:0][15:0]  arm_count,
  output logic [LANES-1:0]        arm_grant,

  // Status
  output logic [63:0]             fence_released,
  output logic [63:0][15:0]       fence_count,
  output logic [63:0]             fence_overflow,
  input  logic [63:0]             fence_overflow_clear
);

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  logic fence_clk;
  logic fence_enable;
  logic take_valid_q;
  logic add_valid_q;

  assign fence_enable = rst || fence_dec_valid || take_valid_q || add_valid_q || |arm_valid
                        || |fence_overflow_clear;

  cp_clock_gate u_fence_gate (
    .clk       (clk),
    .enable    (fence_enable),
    .scan_en   (scan_en),
    .gated_clk (fence_clk)
  );

  // ==========================================================================
  // ARM pipeline
  // ==========================================================================

  // An ARM is taken in the cycle of its grant, reads its counter in the next
  // cycle and adds in the cycle after. The lanes test no WAIT behind their
  // own ARM before the sum is in the release vector.
  logic [5:0]        take_fence_q;
  logic [15:0]       take_count_q;
  logic [5:0]        add_fence_q;
  logic [15:0]       add_count_q;
  logic [15:0]       add_base_q;
  logic              add_minus_q;
  logic [5:0]        arm_fence_pick;
  logic [15:0]       arm_count_pick;
  logic [63:0][15:0] count;
  logic [15:0]       take_current;
  logic              take_forward;
  logic              take_minus;
  logic [15:0]       arm_write;

  cp_rr_arbiter #(
    .WIDTH (LANES)
  ) u_arm_arbiter (
    .clk     (fence_clk),
    .rst     (rst),
    .request (arm_valid),
    .advance (1'b1),
    .grant   (arm_grant)
  );

  always_comb begin
    arm_fence_pick = '0;
    arm_count_pick = '0;
    for (int l = 0; l < LANES; l++) begin
      arm_fence_pick = arm_fence_pick | ({6{arm_grant[l]}} & arm_fence[l]);
      arm_count_pick = arm_count_pick | ({16{arm_grant[l]}} & arm_count[l]);
    end
  end

  // The counter read sees the writes of its own cycle. A sum written to the
  // same fence is forwarded, and a decrement is carried as a flag into the
  // add, unless the counter already sits at -32768.
  assign take_current = count[take_fence_q];
  assign take_forward = add_valid_q && add_fence_q == take_fence_q;
  assign take_minus   = fence_dec_valid && fence_dec_id == take_fence_q && !take_forward
                        && take_current != 16'h8000;

  always_ff @(posedge fence_clk) begin
    if (rst) begin
      take_valid_q <= 1'b0;
      take_fence_q <= '0;
      take_count_q <= '0;
      add_valid_q  <= 1'b0;
      add_fence_q  <= '0;
      add_count_q  <= '0;
      add_base_q   <= '0;
      add_minus_q  <= 1'b0;
    end else begin
      take_valid_q <= |arm_valid;
      add_valid_q  <= take_valid_q;
      if (|arm_valid) begin
        take_fence_q <= arm_fence_pick;
        take_count_q <= arm_count_pick;
      end
      if (take_valid_q) begin
        add_fence_q <= take_fence_q;
        add_count_q <= take_count_q;
        add_base_q  <= take_forward ? arm_write : take_current;
        add_minus_q <= take_minus;
      end
    end
  end

  // ==========================================================================
  // Count update
  // ==========================================================================

  logic [63:0] release_flag;
  logic        same_fence;
  logic [17:0] arm_sum;
  logic [17:0] arm_sum_dec;
  logic [15:0] arm_next;
  logic [15:0] arm_next_dec;
  logic        arm_overflow;
  logic        arm_overflow_dec;
  logic        arm_overflow_write;
  logic        arm_release_write;
  logic [63:0] arm_select;
  logic [63:0] dec_hit;
  logic [63:0] dec_overflow;

  assign same_fence = add_valid_q && fence_dec_valid && add_fence_q == fence_dec_id;

  // ARM adds its count and takes the decrement of the same fence along. Both
  // sums come from registers through a carry-save stage, so the late fence
  // compare only selects between them.
  logic [17:0] base_wide;
  logic [17:0] count_wide;
  logic [17:0] minus_wide;
  logic [17:0] minus_dec_wide;
  logic [17:0] save_sum;
  logic [17:0] save_carry;
  logic [17:0] save_sum_dec;
  logic [17:0] save_carry_dec;
  logic        arm_release;
  logic        arm_release_dec;

  assign base_wide      = {{2{add_base_q[15]}}, add_base_q};
  assign count_wide     = {2'b00, add_count_q};
  assign minus_wide     = add_minus_q ? 18'h3ffff : 18'h00000;
  assign minus_dec_wide = add_minus_q ? 18'h3fffe : 18'h3ffff;
  assign save_sum       = base_wide ^ count_wide ^ minus_wide;
  assign save_carry     = {(base_wide[16:0] & count_wide[16:0])
                           | (base_wide[16:0] & minus_wide[16:0])
                           | (count_wide[16:0] & minus_wide[16:0]), 1'b0};
  assign save_sum_dec   = base_wide ^ count_wide ^ minus_dec_wide;
  assign save_carry_dec = {(base_wide[16:0] & count_wide[16:0])
                           | (base_wide[16:0] & minus_dec_wide[16:0])
                           | (count_wide[16:0] & minus_dec_wide[16:0]), 1'b0};
  assign arm_sum        = save_sum + save_carry;
  assign arm_sum_dec    = save_sum_dec + save_carry_dec;

  // Saturate at 32767 and -32768
  assign arm_overflow     = arm_sum[17:15] != 3'b000 && arm_sum[17:15] != 3'b111;
  assign arm_overflow_dec = arm_sum_dec[17:15] != 3'b000 && arm_sum_dec[17:15] != 3'b111;
  assign arm_next         = !arm_overflow ? arm_sum[15:0]
                          : arm_sum[17]   ? 16'h8000
                          :                 16'h7fff;
  assign arm_next_dec     = !arm_overflow_dec ? arm_sum_dec[15:0]
                          : arm_sum_dec[17]   ? 16'h8000
                          :                     16'h7fff;
  assign arm_release      = arm_next[15] || arm_next == 16'd0;
  assign arm_release_dec  = arm_next_dec[15] || arm_next_dec == 16'd0;

  // Reset loads every counter through the ARM write value, which keeps the
  // logic of every counter bit to one multiplexer
  assign arm_write          = rst ? 16'd0 : same_fence ? arm_next_dec : arm_next;
  assign arm_overflow_write = same_fence ? arm_overflow_dec : arm_overflow;
  assign arm_release_write  = rst || (same_fence ? arm_release_dec : arm_release);

  always_comb begin
    for (int f = 0; f < 64; f++) begin
      arm_select[f] = rst || (add_valid_q && add_fence_q == 6'(f));
      dec_hit[f]    = fence_dec_valid && fence_dec_id == 6'(f) && !same_fence;
    end
  end

  // Every counter decrements on its own, so the late decrement id only
  // selects and gates
  for (genvar f = 0; f < 64; f++) begin : g_fence
    logic        count_clk;
    logic [15:0] count_q;
    logic        release_q;
    logic        at_minimum;
    logic [15:0] count_less;

    assign at_minimum      = count_q == 16'h8000;
    assign count_less      = at_minimum ? count_q : count_q - 16'd1;
    assign dec_overflow[f] = at_minimum;

    cp_clock_gate u_count_gate (
      .clk       (fence_clk),
      .enable    (arm_select[f] || dec_hit[f]),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (arm_select[f]) begin
        count_q   <= arm_write;
        release_q <= arm_release_write;
      end else begin
        count_q   <= count_less;
        release_q <= count_q[15] || count_q == 16'd0 || count_q == 16'd1;
      end
    end

    assign count[f]        = count_q;
    assign release_flag[f] = release_q;
  end

  // ==========================================================================
  // Overflow flags
  // ==========================================================================

  logic [63:0] overflow_q;

  // A flag set in the cycle of its clear stays set
  always_ff @(posedge fence_clk) begin
    if (rst) begin
      overflow_q <= '0;
    end else begin
      overflow_q <= (overflow_q & ~fence_overflow_clear)
                    | (arm_select & {64{add_valid_q && arm_overflow_write}})
                    | (dec_hit & dec_overflow);
    end
  end

  assign fence_released = release_flag;
  assign fence_count    = count;
  assign fence_overflow = overflow_q;

endmodule
