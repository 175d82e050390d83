// ============================================================================
// cp_regs.sv  Register file and status on core_clk
// ============================================================================

module cp_regs (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              req_sync,
  input  logic              req_we,
  input  logic [15:2]       req_addr,
  input  logic [31:0]       req_wdata,
  output logic              ack_level,
  output logic              ack_performed,
  output logic [31:0]       ack_rdata,

  output logic [7:0]        queue_enable,
  output logic [7:0][47:5]  queue_base,
  input  logic [7:0][2:0]   queue_state,
  input  logic [7:0][3:0]   queue_error,
  input  logic [7:0][5:0]   queue_head,
  input  logic [7:0][5:0]   queue_fence,

  input  logic [63:0][15:0] fence_count,
  input  logic [63:0]       fence_overflow,
  output logic [63:0]       fence_overflow_clear,

  input  logic [31:0]       dispatch_count,
  input  logic              fills_outstanding,
  input  logic              fill_tag_error,
  output logic              fill_tag_error_clear,
  input  logic              bist_active
);

  localparam logic [31:0] ENGINE_ID = 32'h4243_5001;

  typedef enum logic [1:0] {
    REGS_IDLE    = 2'd0,
    REGS_ACCESS  = 2'd1,
    REGS_READ    = 2'd2,
    REGS_ACK     = 2'd3
  } regs_state_t;

  regs_state_t      state_q;
  logic             seen_low_q;
  logic             ack_q;
  logic             performed_q;
  logic             we_q;
  logic [15:2]      addr_q;
  logic [31:0]      wdata_q;
  logic [31:0]      rdata_q;
  logic [15:0]      fence_word_q;
  logic [31:0]      queue_word_q;
  logic [7:0]       enable_q;
  logic [7:0][47:5] base_q;
  logic             clk_regs;
  logic             clk_base;
  logic             clk_select;
  logic             clk_rdata;
  logic             start;
  logic             access;
  logic             read;
  logic             write;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  cp_clock_gate u_gate_regs (
    .clk       (clk),
    .enable    (rst | req_sync | ~seen_low_q | (state_q != REGS_IDLE)),
    .scan_en   (scan_en),
    .gated_clk (clk_regs)
  );

  cp_clock_gate u_gate_base (
    .clk       (clk_regs),
    .enable    (rst | write),
    .scan_en   (scan_en),
    .gated_clk (clk_base)
  );

  cp_clock_gate u_gate_select (
    .clk       (clk_regs),
    .enable    (rst | access),
    .scan_en   (scan_en),
    .gated_clk (clk_select)
  );

  cp_clock_gate u_gate_rdata (
    .clk       (clk_regs),
    .enable    (rst | read),
    .scan_en   (scan_en),
    .gated_clk (clk_rdata)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // After a core reset no access is performed until the request level has
  // been seen low, at the last edge of the reset or later. A request found
  // high before that is answered with performed_q low, and the port issues
  // it again. A core reset clears performed_q, so an acknowledge that the
  // port still sees from before the reset also makes it issue the request
  // again.
  assign start  = (state_q == REGS_IDLE) & req_sync & seen_low_q;
  assign access = (state_q == REGS_ACCESS);
  assign read   = (state_q == REGS_READ);
  assign write  = access & we_q;

  always_ff @(posedge clk_regs) begin
    if (rst) begin
      state_q     <= REGS_IDLE;
      seen_low_q  <= ~req_sync;
      ack_q       <= 1'b0;
      performed_q <= 1'b0;
    end else begin
      if (!req_sync) begin
        seen_low_q <= 1'b1;
      end
      case (state_q)
        REGS_IDLE: begin
          if (req_sync) begin
            if (seen_low_q) begin
              state_q <= REGS_ACCESS;
            end else begin
              ack_q       <= 1'b1;
              performed_q <= 1'b0;
              state_q     <= REGS_ACK;
            end
          end
        end
        REGS_ACCESS: begin
          state_q <= REGS_READ;
        end
        REGS_READ: begin
          ack_q       <= 1'b1;
          performed_q <= 1'b1;
          state_q     <= REGS_ACK;
        end
        default: begin
          if (!req_sync) begin
            ack_q   <= 1'b0;
            state_q <= REGS_IDLE;
          end
        end
      endcase
    end
  end

  // The request fields are held by the port while its level is high, so
  // they are taken once here and every decode below starts from core flops.
  always_ff @(posedge clk_regs) begin
    if (start) begin
      we_q    <= req_we;
      addr_q  <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic       hit_id;
  logic       hit_status;
  logic       hit_ovf_lo;
  logic       hit_ovf_hi;
  logic       hit_count;
  logic       hit_queue;
  logic       hit_fence;
  logic [2:0] queue_index;
  logic [1:0] queue_reg;
  logic [5:0] fence_index;

  assign hit_id      = addr_q == 14'h0000;
  assign hit_status  = addr_q == 14'h0001;
  assign hit_ovf_lo  = addr_q == 14'h0002;
  assign hit_ovf_hi  = addr_q == 14'h0003;
  assign hit_count   = addr_q == 14'h0004;
  assign hit_queue   = addr_q[15:7] == 9'h002;
  assign hit_fence   = addr_q[15:8] == 8'h02;
  assign queue_index = addr_q[6:4];
  assign queue_reg   = addr_q[3:2];
  assign fence_index = addr_q[7:2];

  // --------------------------------------------------------------------------
  // Queue registers
  // --------------------------------------------------------------------------
  logic [7:0] queue_write;

  assign queue_write = {8{write & hit_queue}} & (8'd1 << queue_index);

  for (genvar q = 0; q < 8; q++) begin : g_queue
    always_ff @(posedge clk_regs) begin
      if (rst) begin
        enable_q[q] <= 1'b0;
      end else if (queue_write[q] && queue_reg == 2'd2) begin
        enable_q[q] <= wdata_q[0];
      end
    end

    always_ff @(posedge clk_base) begin
      if (rst) begin
        base_q[q] <= '0;
      end else if (queue_write[q]) begin
        if (queue_reg == 2'd0) begin
          base_q[q][31:5] <= wdata_q[31:5];
        end
        if (queue_reg == 2'd1) begin
          base_q[q][47:32] <= wdata_q[15:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clear pulses
  // --------------------------------------------------------------------------
  assign fence_overflow_clear[31:0]  = {32{write & hit_ovf_lo}} & wdata_q;
  assign fence_overflow_clear[63:32] = {32{write & hit_ovf_hi}} & wdata_q;
  assign fill_tag_error_clear        = write & hit_status & wdata_q[10];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [7:0]  queue_active;
  logic [47:5] base_word;
  logic [31:0] base_low_word;
  logic [31:0] base_high_word;
  logic [31:0] queue_word;
  logic [31:0] read_word;
  logic [15:0] fence_word;
  logic [31:0] fence_read_word;
  logic [31:0] overflow_low_word;
  logic [31:0] overflow_high_word;

  for (genvar q = 0; q < 8; q++) begin : g_active
    assign queue_active[q] = (queue_state[q] == 3'd1) | (queue_state[q] == 3'd2);
  end

  assign base_word      = base_q[queue_index];
  assign base_low_word  = {base_word[31:5], 5'd0};
  assign base_high_word = {16'd0, base_word[47:32]};

  always_comb begin
    case (queue_reg)
      2'd0:    queue_word = base_low_word;
      2'd1:    queue_word = base_high_word;
      2'd2:    queue_word = {31'd0, enable_q[queue_index]};
      default: queue_word = {10'd0,
                             queue_fence[queue_index],
                             2'd0,
                             queue_head[queue_index],
                             queue_error[queue_index],
                             1'b0,
                             queue_state[queue_index]};
    endcase
  end

  // The 64 fence counts and the eight queues are selected one cycle ahead
  // of the read data register, because the whole multiplexer does not fit
  // in one core_clk cycle.
  assign fence_word = fence_count[fence_index];

  always_ff @(posedge clk_select) begin
    if (access) begin
      fence_word_q <= fence_word;
      queue_word_q <= queue_word;
    end
  end

  assign fence_read_word    = {{16{fence_word_q[15]}}, fence_word_q};
  assign overflow_low_word  = fence_overflow[31:0];
  assign overflow_high_word = fence_overflow[63:32];

  always_comb begin
    read_word = '0;
    if (hit_id) begin
      read_word = ENGINE_ID;
    end
    if (hit_status) begin
      read_word = {21'd0, fill_tag_error, fills_outstanding, bist_active, queue_active};
    end
    if (hit_ovf_lo) begin
      read_word = overflow_low_word;
    end
    if (hit_ovf_hi) begin
      read_word = overflow_high_word;
    end
    if (hit_count) begin
      read_word = dispatch_count;
    end
    if (hit_queue) begin
      read_word = queue_word_q;
    end
    if (hit_fence) begin
      read_word = fence_read_word;
    end
  end

  always_ff @(posedge clk_rdata) begin
    if (read) begin
      rdata_q <= read_word;
    end
  end

  assign ack_level            = ack_q;
  assign ack_performed        = performed_q;
  assign ack_rdata            = rdata_q;
  assign queue_enable         = enable_q;
  assign queue_base           = base_q;

endmodule
