// ============================================================================
// cp_mbist.sv  March C- controller for rings and argument banks
// ============================================================================

module cp_mbist #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    run_sync,
  output logic                    bist_done,
  output logic [9:0]              bist_fail,

  input  logic                    fills_outstanding,
  output logic                    bist_hold,
  output logic                    bist_active,
  output logic [9:0]              bist_select,

  output logic [7:0]              bist_ring_ce,
  output logic [1:0]              bist_arg_ce,
  output logic                    bist_we,
  output logic [7:0]              bist_addr,
  output logic                    bist_wdata,
  output logic                    bist_sel_odd,

  input  logic [LANES-1:0][255:0] bist_line,
  input  logic [1:0][127:0]       arg_bank_rdata
);

  typedef enum logic [2:0] {
    BIST_IDLE    = 3'd0,
    BIST_DRAIN   = 3'd1,
    BIST_TEST    = 3'd2,
    BIST_FLUSH   = 3'd3,
    BIST_DONE    = 3'd4,
    BIST_STOPPED = 3'd5
  } bist_state_t;

  bist_state_t      state_q;
  logic             armed_q;
  logic             bist_active_q;
  logic [9:0]       bist_select_q;
  logic             done_q;
  logic [9:0]       fail_q;
  logic [9:0]       fail_run_q;
  logic             pass_q;
  logic [2:0]       element_q;
  logic [7:0]       addr_q;
  logic             phase_q;
  logic             bank_read_q;
  logic             ring_read_q;
  logic             read_pass_q;
  logic             read_expect_q;
  logic             ring_line_q;
  logic             ring_pass_q;
  logic             ring_expect_q;
  logic [LANES-1:0] ring_miss_q;
  logic [1:0]       bank_miss_q;
  logic             miss_pass_q;
  logic             clk_bist;
  logic             idle_state;
  logic             start;
  logic             testing;
  logic             pipe_busy;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign idle_state = (state_q == BIST_IDLE) | (state_q == BIST_DONE) | (state_q == BIST_STOPPED);
  assign start      = idle_state & armed_q & run_sync;
  assign testing    = state_q == BIST_TEST;
  assign pipe_busy  = bank_read_q | ring_read_q | ring_line_q | (|ring_miss_q) | (|bank_miss_q);

  cp_clock_gate u_gate_bist (
    .clk       (clk),
    .enable    (rst | ~idle_state | (armed_q == run_sync) | pipe_busy),
    .scan_en   (scan_en),
    .gated_clk (clk_bist)
  );

  // --------------------------------------------------------------------------
  // March sequence
  // --------------------------------------------------------------------------
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). Pass 0 runs the even rings and both banks over
  // 256 addresses, the rings taking part below address 64. Pass 1 runs the
  // odd rings over 64 addresses.
  logic       op_write;
  logic       op_final;
  logic       op_last_addr;
  logic       element_down;
  logic       next_down;
  logic [7:0] addr_top;
  logic [2:0] element_next;

  assign op_write     = (element_q == 3'd0) | ((element_q != 3'd5) & phase_q);
  assign op_final     = op_write | (element_q == 3'd5);
  assign element_down = (element_q == 3'd3) | (element_q == 3'd4);
  assign addr_top     = pass_q ? 8'd63 : 8'd255;
  assign op_last_addr = element_down ? (addr_q == 8'd0) : (addr_q == addr_top);
  assign element_next = element_q + 3'd1;
  assign next_down    = (element_next == 3'd3) | (element_next == 3'd4);

  always_ff @(posedge clk_bist) begin
    if (rst) begin
      state_q       <= BIST_IDLE;
      armed_q       <= 1'b0;
      bist_active_q <= 1'b0;
      done_q        <= 1'b0;
      pass_q        <= 1'b0;
      element_q     <= '0;
      addr_q        <= '0;
      phase_q       <= 1'b0;
    end else begin
      if (idle_state && !run_sync) begin
        armed_q <= 1'b1;
      end
      case (state_q)
        BIST_DRAIN: begin
          if (!fills_outstanding) begin
            bist_active_q <= 1'b1;
            if (run_sync) begin
              state_q <= BIST_TEST;
            end else begin
              state_q <= BIST_STOPPED;
            end
          end
        end
        BIST_TEST: begin
          if (!run_sync) begin
            state_q <= BIST_STOPPED;
          end else if (!op_final) begin
            phase_q <= 1'b1;
          end else if (!op_last_addr) begin
            phase_q <= 1'b0;
            addr_q  <= element_down ? addr_q - 8'd1 : addr_q + 8'd1;
          end else if (element_q != 3'd5) begin
            phase_q   <= 1'b0;
            element_q <= element_next;
            addr_q    <= next_down ? addr_top : 8'd0;
          end else if (!pass_q) begin
            pass_q    <= 1'b1;
            element_q <= 3'd0;
            addr_q    <= 8'd0;
          end else begin
            state_q   <= BIST_FLUSH;
          end
        end
        BIST_FLUSH: begin
          if (!pipe_busy) begin
            done_q  <= 1'b1;
            state_q <= BIST_DONE;
          end
        end
        default: begin
          if (start) begin
            armed_q   <= 1'b0;
            done_q    <= 1'b0;
            pass_q    <= 1'b0;
            element_q <= 3'd0;
            addr_q    <= 8'd0;
            phase_q   <= 1'b0;
            state_q   <= BIST_DRAIN;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Macro controls
  // --------------------------------------------------------------------------
  logic ring_in_range;

  assign ring_in_range = pass_q | (addr_q[7:6] == 2'd0);

  for (genvar q = 0; q < 8; q++) begin : g_ring_ce
    assign bist_ring_ce[q] = testing & ring_in_range & (pass_q == ((q % 2) == 1));
  end

  assign bist_arg_ce  = {2{testing & ~pass_q}};
  assign bist_we      = op_write;
  assign bist_addr    = addr_q;
  assign bist_wdata   = element_q[0];
  assign bist_sel_odd = pass_q;

  // --------------------------------------------------------------------------
  // Comparators
  // --------------------------------------------------------------------------
  // A bank read issued in one cycle shows its word on the bank outputs in
  // the next. A ring word goes on through the lane's line register, so it
  // reaches the comparator one cycle later than a bank word. The miss flags
  // are registered before the fail bits, so the wide reductions sit with the
  // read data and only one bit per comparator travels on.
  logic [LANES-1:0] ring_miss;
  logic [1:0]       bank_miss;

  for (genvar l = 0; l < LANES; l++) begin : g_ring_compare
    assign ring_miss[l] = ring_expect_q ? ~(&bist_line[l]) : (|bist_line[l]);
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_compare
    assign bank_miss[b] = read_expect_q ? ~(&arg_bank_rdata[b]) : (|arg_bank_rdata[b]);
  end

  always_ff @(posedge clk_bist) begin
    if (rst) begin
      bank_read_q <= 1'b0;
      ring_read_q <= 1'b0;
      ring_line_q <= 1'b0;
      ring_miss_q <= '0;
      bank_miss_q <= '0;
      fail_run_q  <= '0;
    end else begin
      bank_read_q <= testing & ~op_write & ~pass_q;
      ring_read_q <= testing & ~op_write & ring_in_range;
      ring_line_q <= ring_read_q;
      ring_miss_q <= {LANES{ring_line_q}} & ring_miss;
      bank_miss_q <= {2{bank_read_q}} & bank_miss;
      if (start) begin
        fail_run_q <= '0;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          fail_run_q[2*l]   <= fail_run_q[2*l]   | (ring_miss_q[l] & ~miss_pass_q);
          fail_run_q[2*l+1] <= fail_run_q[2*l+1] | (ring_miss_q[l] & miss_pass_q);
        end
        fail_run_q[9:8] <= fail_run_q[9:8] | bank_miss_q;
      end
    end
  end

  // Reported fail bits
  // They change only at the edge on which done rises, a whole run after it
  // last fell, so the synchronized done in tck has fallen before they move.
  // A start or a core reset clears done alone and leaves them as they are.
  always_ff @(posedge clk_bist) begin
    if (state_q == BIST_FLUSH && !pipe_busy) begin
      fail_q <= fail_run_q;
    end
  end

  // Macro selects: one copy of bist_active_q for each macro's multiplexer,
  // so that no single register drives every macro's write data. Each copy
  // holds through its own output, which keeps synthesis from merging them.
  // A copy sets on the same cycle as bist_active_q and, like it, clears
  // only on reset.
  always_ff @(posedge clk_bist) begin
    for (int i = 0; i < 10; i++) begin
      bist_select_q[i] <= !rst && (bist_select_q[i]
                          || (state_q == BIST_DRAIN && !fills_outstanding));
    end
  end

  always_ff @(posedge clk_bist) begin
    read_pass_q   <= pass_q;
    read_expect_q <= ~element_q[0];
    ring_pass_q   <= read_pass_q;
    ring_expect_q <= read_expect_q;
    miss_pass_q   <= ring_pass_q;
  end

  assign bist_hold   = state_q != BIST_IDLE;
  assign bist_active = bist_active_q;
  assign bist_select = bist_select_q;
  assign bist_done   = done_q;
  assign bist_fail   = fail_q;

endmodule
