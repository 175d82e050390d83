// ============================================================================
// cp_regport.sv  Register port handshake on reg_clk
// ============================================================================

module cp_regport (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        req_we,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_sync,
  input  logic        ack_performed,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE     = 2'd0,
    PORT_WAIT     = 2'd1,
    PORT_ANSWERED = 2'd2
  } port_state_t;

  port_state_t state_q;
  logic        seen_low_q;
  logic        req_level_q;
  logic        reg_ack_q;
  logic        req_we_q;
  logic [15:2] req_addr_q;
  logic [31:0] req_wdata_q;
  logic [31:0] rdata_q;
  logic        clk_port;
  logic        take;
  logic        done;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  cp_clock_gate u_gate_port (
    .clk       (clk),
    .enable    (rst | reg_req | ~seen_low_q | (state_q != PORT_IDLE) | ack_sync),
    .scan_en   (scan_en),
    .gated_clk (clk_port)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // A request is taken only after the previous acknowledge level has fallen,
  // and only once reg_req has been seen low, at the last edge of the reset
  // or later.
  assign take = (state_q == PORT_IDLE) & reg_req & seen_low_q & ~ack_sync;
  assign done = (state_q == PORT_WAIT) & ack_sync;

  // The performed flag can fall while the synchronized acknowledge is high,
  // when a core reset withdraws an acknowledge. It is therefore sampled into
  // reg_ack_q alone, and an answer without it is retried once the
  // acknowledge level has fallen.
  always_ff @(posedge clk_port) begin
    if (rst) begin
      state_q     <= PORT_IDLE;
      seen_low_q  <= ~reg_req;
      req_level_q <= 1'b0;
      reg_ack_q   <= 1'b0;
    end else begin
      if (!reg_req) begin
        seen_low_q <= 1'b1;
      end
      case (state_q)
        PORT_IDLE: begin
          if (take) begin
            req_level_q <= 1'b1;
            state_q     <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_sync) begin
            req_level_q <= 1'b0;
            reg_ack_q   <= ack_performed;
            state_q     <= PORT_ANSWERED;
          end
        end
        default: begin
          if (reg_ack_q) begin
            if (!reg_req) begin
              reg_ack_q <= 1'b0;
              state_q   <= PORT_IDLE;
            end
          end else if (!ack_sync) begin
            req_level_q <= 1'b1;
            state_q     <= PORT_WAIT;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Request and read data registers
  // --------------------------------------------------------------------------
  // The request fields stay unchanged while req_level is high, and the read
  // data are sampled only while the acknowledge level is high, so both cross
  // as qualified data.
  always_ff @(posedge clk_port) begin
    if (take) begin
      req_we_q    <= reg_we;
      req_addr_q  <= reg_addr[15:2];
      req_wdata_q <= reg_wdata;
    end
    if (done) begin
      rdata_q <= ack_rdata;
    end
  end

  assign req_level = req_level_q;
  assign req_we    = req_we_q;
  assign req_addr  = req_addr_q;
  assign req_wdata = req_wdata_q;
  assign reg_rdata = rdata_q;

  // The domain counts as in reset from the edge on which the synchronized
  // reset rises, one edge before the synchronous reset clears reg_ack_q
  assign reg_ack = reg_ack_q & ~rst;

endmodule
