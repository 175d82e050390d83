// ============================================================================
// cp_dispatch.sv  Descriptor buffers, lane arbiter and dispatch port
// ============================================================================

module cp_dispatch #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Lane descriptors
  input  logic [LANES-1:0]        desc_valid,
  output logic [LANES-1:0]        desc_ready,
  input  logic [LANES-1:0][255:0] desc_beat0,
  input  logic [LANES-1:0][143:0] desc_beat1,

  // Dispatch port
  output logic                    disp_valid,
  input  logic                    disp_ready,
  output logic                    disp_last,
  output logic [255:0]            disp_data,

  output logic [31:0]             dispatch_count
);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [LANES-1:0]          full_q;
  logic [LANES-1:0][255:0]   buffer_beat0;
  logic [LANES-1:0][143:0]   buffer_beat1;
  logic                      out_valid_q;
  logic                      out_last_q;
  logic [LANES-1:0]          out_lane_q;
  logic [255:0]              out_data_q;
  logic [31:0]               count_q;

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  logic dispatch_clk;
  logic dispatch_enable;

  assign dispatch_enable = rst || |desc_valid || |full_q || out_valid_q;

  cp_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (dispatch_enable),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  // ==========================================================================
  // Next beat
  // ==========================================================================

  // The output stage loads when it is empty or its beat is taken. After beat
  // 0 comes beat 1 of the same lane, otherwise beat 0 of the next full buffer
  // in round-robin order. disp_ready arrives late, so it only enables clock
  // gates and never enters the next-state logic of a wide register.
  logic                out_load;
  logic                second_beat;
  logic [LANES-1:0]    pick;
  logic [LANES-1:0]    pick_request;
  logic                next_valid;
  logic [255:0]        next_data;
  logic [LANES-1:0]    take;
  logic [LANES-1:0]    release_buffer;
  logic                accept_last;
  logic                stage_clk;
  logic                out_clk;
  logic                count_clk;

  assign out_load     = !out_valid_q || disp_ready;
  assign second_beat  = out_valid_q && !out_last_q;
  assign pick_request = second_beat ? '0 : full_q;
  assign accept_last  = out_valid_q && out_last_q && disp_ready;

  cp_clock_gate u_stage_gate (
    .clk       (dispatch_clk),
    .enable    (rst || out_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  cp_clock_gate u_out_gate (
    .clk       (dispatch_clk),
    .enable    (rst || (out_load && next_valid)),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  cp_clock_gate u_count_gate (
    .clk       (dispatch_clk),
    .enable    (rst || accept_last),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  cp_rr_arbiter #(
    .WIDTH (LANES)
  ) u_lane_arbiter (
    .clk     (stage_clk),
    .rst     (rst),
    .request (pick_request),
    .advance (1'b1),
    .grant   (pick)
  );

  logic [255:0] pick_beat0;
  logic [143:0] lane_beat1;

  always_comb begin
    pick_beat0 = '0;
    lane_beat1 = '0;
    for (int l = 0; l < LANES; l++) begin
      pick_beat0 = pick_beat0 | ({256{pick[l]}} & buffer_beat0[l]);
      lane_beat1 = lane_beat1 | ({144{out_lane_q[l]}} & buffer_beat1[l]);
    end
  end

  assign next_data  = second_beat ? {112'd0, lane_beat1} : pick_beat0;
  assign next_valid = second_beat || |full_q;

  // Beat 1 moves to the output register, so its buffer is free again
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      release_buffer[l] = out_load && second_beat && out_lane_q[l];
      take[l]           = desc_valid[l] && !full_q[l];
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge dispatch_clk) begin
    if (rst) begin
      full_q <= '0;
    end else begin
      full_q <= (full_q & ~release_buffer) | take;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
      out_lane_q  <= '0;
    end else begin
      out_valid_q <= next_valid;
      out_last_q  <= second_beat;
      if (!second_beat) begin
        out_lane_q <= pick;
      end
    end
  end

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 32'd1;
    end
  end

  // ==========================================================================
  // Buffers and output register
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    logic         buffer_clk;
    logic [255:0] beat0_q;
    logic [143:0] beat1_q;

    cp_clock_gate u_buffer_gate (
      .clk       (dispatch_clk),
      .enable    (rst || take[l]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      beat0_q <= desc_beat0[l];
      beat1_q <= desc_beat1[l];
    end

    assign buffer_beat0[l] = beat0_q;
    assign buffer_beat1[l] = beat1_q;
  end

  always_ff @(posedge out_clk) begin
    out_data_q <= next_data;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign desc_ready     = ~full_q;
  // The port falls silent with the reset register, one edge before the
  // synchronous reset clears the output stage
  assign disp_valid     = out_valid_q && !rst;
  assign disp_last      = out_last_q;
  assign disp_data      = out_data_q;
  assign dispatch_count = count_q;

endmodule
