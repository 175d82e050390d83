// ============================================================================
// cp_argstore.sv  Argument record store with two banks
// ============================================================================

module cp_argstore #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    scan_mode,

  // Argument write port
  input  logic                    argw_valid,
  output logic                    argw_ready,
  input  logic [8:0]              argw_addr,
  input  logic [5:0]              argw_fence,
  input  logic [127:0]            argw_data,

  // Lane reads
  input  logic [LANES-1:0]        arg_req_valid,
  input  logic [LANES-1:0][8:0]   arg_req_addr,
  input  logic [LANES-1:0]        arg_req_queue,
  output logic [LANES-1:0]        arg_req_grant,
  output logic [LANES-1:0]        arg_rsp_valid,
  output logic [LANES-1:0]        arg_rsp_queue,
  output logic [LANES-1:0][127:0] arg_rsp_data,

  // Fence decrement
  output logic                    fence_dec_valid,
  output logic [5:0]              fence_dec_id,

  // Memory BIST
  input  logic                    bist_active,
  input  logic [1:0]              bist_arg_select,
  input  logic [1:0]              bist_arg_ce,
  input  logic                    bist_arg_we,
  input  logic [7:0]              bist_arg_addr,
  input  logic                    bist_arg_wdata,
  output logic [1:0][127:0]       arg_bank_rdata
);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                   write_valid_q;
  logic [8:0]             write_addr_q;
  logic [5:0]             write_fence_q;
  logic [127:0]           write_data_q;
  logic [1:0]             bank_read_q;
  logic [127:0]           bank0_data_q;
  logic [127:0]           bank1_data_q;
  logic [LANES-1:0]       stage_valid_q;
  logic [LANES-1:0]       stage_queue_q;
  logic [LANES-1:0]       stage_bank_q;
  logic [LANES-1:0]       rsp_valid_q;
  logic [LANES-1:0]       rsp_queue_q;
  logic [LANES-1:0]       rsp_bank_q;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic store_clk;
  logic bank0_data_clk;
  logic bank1_data_clk;
  logic store_enable;
  logic accept;

  assign store_enable = rst || bist_active || write_valid_q || |arg_req_valid
                        || |bank_read_q || |stage_valid_q || |rsp_valid_q;

  cp_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (store_enable),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  cp_clock_gate u_bank0_data_gate (
    .clk       (store_clk),
    .enable    (rst || bank_read_q[0]),
    .scan_en   (scan_en),
    .gated_clk (bank0_data_clk)
  );

  cp_clock_gate u_bank1_data_gate (
    .clk       (store_clk),
    .enable    (rst || bank_read_q[1]),
    .scan_en   (scan_en),
    .gated_clk (bank1_data_clk)
  );

  // ==========================================================================
  // Write port
  // ==========================================================================

  // Ready follows the reset and BIST registers directly, so a write can be
  // taken in the first cycle after reset and none in the first BIST cycle
  assign argw_ready = !rst && !bist_active;
  assign accept     = argw_valid && argw_ready;

  // The write port's registers run on the free clock. A gate enabled from
  // argw_valid would take the port's input budget and the gate's early
  // clock together, which does not fit in one core_clk cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr_q  <= '0;
      write_fence_q <= '0;
    end else if (accept) begin
      write_addr_q  <= argw_addr;
      write_fence_q <= argw_fence;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_data_q <= argw_data;
    end
  end

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  // A write takes its bank, so the readers of that bank see no grant and the
  // bank's pointer stays
  logic [LANES-1:0]       request_bank;
  logic [LANES-1:0][7:0]  request_row;
  logic                   bank0_write;
  logic                   bank1_write;
  logic [LANES-1:0]       bank0_request;
  logic [LANES-1:0]       bank1_request;
  logic [LANES-1:0]       bank0_grant;
  logic [LANES-1:0]       bank1_grant;
  logic [7:0]             bank0_addr;
  logic [7:0]             bank1_addr;
  logic [127:0]           bank0_rdata;
  logic [127:0]           bank1_rdata;

  for (genvar l = 0; l < LANES; l++) begin : g_request
    assign request_bank[l] = arg_req_addr[l][0];
    assign request_row[l]  = arg_req_addr[l][8:1];
  end

  assign bank0_write   = write_valid_q && !write_addr_q[0];
  assign bank1_write   = write_valid_q && write_addr_q[0];
  assign bank0_request = (bist_active || bank0_write) ? '0 : arg_req_valid & ~request_bank;
  assign bank1_request = (bist_active || bank1_write) ? '0 : arg_req_valid & request_bank;

  cp_rr_arbiter #(
    .WIDTH (LANES)
  ) u_bank0_arbiter (
    .clk     (store_clk),
    .rst     (rst),
    .request (bank0_request),
    .advance (1'b1),
    .grant   (bank0_grant)
  );

  cp_rr_arbiter #(
    .WIDTH (LANES)
  ) u_bank1_arbiter (
    .clk     (store_clk),
    .rst     (rst),
    .request (bank1_request),
    .advance (1'b1),
    .grant   (bank1_grant)
  );

  always_comb begin
    bank0_addr = bank0_write ? write_addr_q[8:1] : 8'd0;
    bank1_addr = bank1_write ? write_addr_q[8:1] : 8'd0;
    for (int l = 0; l < LANES; l++) begin
      bank0_addr = bank0_addr | ({8{bank0_grant[l]}} & request_row[l]);
      bank1_addr = bank1_addr | ({8{bank1_grant[l]}} & request_row[l]);
    end
  end

  assign arg_req_grant = bank0_grant | bank1_grant;

  // ==========================================================================
  // Banks
  // ==========================================================================

  cp_arg_ram u_arg_bank0 (
    .clk         (store_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .ce          (bank0_write || |bank0_grant),
    .we          (bank0_write),
    .addr        (bank0_addr),
    .wdata       (write_data_q),
    .bist_active (bist_arg_select[0]),
    .bist_ce     (bist_arg_ce[0]),
    .bist_we     (bist_arg_we),
    .bist_addr   (bist_arg_addr),
    .bist_wdata  (bist_arg_wdata),
    .rdata       (bank0_rdata)
  );

  cp_arg_ram u_arg_bank1 (
    .clk         (store_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .ce          (bank1_write || |bank1_grant),
    .we          (bank1_write),
    .addr        (bank1_addr),
    .wdata       (write_data_q),
    .bist_active (bist_arg_select[1]),
    .bist_ce     (bist_arg_ce[1]),
    .bist_we     (bist_arg_we),
    .bist_addr   (bist_arg_addr),
    .bist_wdata  (bist_arg_wdata),
    .rdata       (bank1_rdata)
  );

  assign arg_bank_rdata[0] = bank0_rdata;
  assign arg_bank_rdata[1] = bank1_rdata;

  // ==========================================================================
  // Read response pipeline
  // ==========================================================================

  always_ff @(posedge store_clk) begin
    if (rst) begin
      bank_read_q   <= '0;
      stage_valid_q <= '0;
      stage_queue_q <= '0;
      stage_bank_q  <= '0;
      rsp_valid_q   <= '0;
      rsp_queue_q   <= '0;
      rsp_bank_q    <= '0;
    end else begin
      bank_read_q[0] <= |bank0_grant;
      bank_read_q[1] <= |bank1_grant;
      stage_valid_q  <= arg_req_grant;
      stage_queue_q  <= arg_req_queue;
      stage_bank_q   <= bank1_grant;
      rsp_valid_q    <= stage_valid_q;
      rsp_queue_q    <= stage_queue_q;
      rsp_bank_q     <= stage_bank_q;
    end
  end

  always_ff @(posedge bank0_data_clk) begin
    bank0_data_q <= bank0_rdata;
  end

  always_ff @(posedge bank1_data_clk) begin
    bank1_data_q <= bank1_rdata;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      arg_rsp_data[l] = rsp_bank_q[l] ? bank1_data_q : bank0_data_q;
    end
  end

  assign arg_rsp_valid   = rsp_valid_q;
  assign arg_rsp_queue   = rsp_queue_q;
  assign fence_dec_valid = write_valid_q;
  assign fence_dec_id    = write_fence_q;

endmodule
