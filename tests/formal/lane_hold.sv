// ============================================================================
// lane_hold.sv  Lane 2 with its argument store and BIST environment
// ============================================================================

module lane_hold (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1:0]            queue_enable,
  input  logic [1:0][63:0]      ring_filled,
  input  logic [1:0][6:0]       ring_alloc_ptr,
  input  logic [1:0]            ring_rd_grant,
  input  logic [1:0][255:0]     ring_rd_data,
  input  logic                  arg_req_grant,
  input  logic                  arg_rsp_valid,
  input  logic                  arg_rsp_queue,
  input  logic [127:0]          arg_rsp_data,
  input  logic                  arm_grant,
  input  logic [63:0]           fence_released,
  input  logic                  desc_ready,
  input  logic                  bist_active,
  input  logic                  bist_sel_odd
);

  logic arg_req_valid;
  logic arg_req_queue;

  cp_lane #(.LANE(2)) lane (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .queue_enable       (queue_enable),
    .queue_state        (),
    .queue_error        (),
    .queue_head         (),
    .queue_fence        (),
    .ring_filled        (ring_filled),
    .ring_alloc_ptr     (ring_alloc_ptr),
    .lane_free_ptr      (),
    .lane_redirect      (),
    .lane_redirect_slot (),
    .lane_redirect_addr (),
    .lane_stop          (),
    .ring_rd_req        (),
    .ring_rd_slot       (),
    .ring_rd_grant      (ring_rd_grant),
    .ring_rd_data       (ring_rd_data),
    .arg_req_valid      (arg_req_valid),
    .arg_req_addr       (),
    .arg_req_queue      (arg_req_queue),
    .arg_req_grant      (arg_req_grant),
    .arg_rsp_valid      (arg_rsp_valid),
    .arg_rsp_queue      (arg_rsp_queue),
    .arg_rsp_data       (arg_rsp_data),
    .arm_valid          (),
    .arm_fence          (),
    .arm_count          (),
    .arm_grant          (arm_grant),
    .fence_released     (fence_released),
    .desc_valid         (),
    .desc_ready         (desc_ready),
    .desc_beat0         (),
    .desc_beat1         (),
    .bist_active        (bist_active),
    .bist_sel_odd       (bist_sel_odd),
    .bist_line          ()
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Response pipeline of cp_argstore
  logic stage_valid;
  logic stage_queue;
  logic response_valid;
  logic response_queue;
  logic bist_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid    <= 1'b0;
      stage_queue    <= 1'b0;
      response_valid <= 1'b0;
      response_queue <= 1'b0;
    end else begin
      stage_valid    <= arg_req_grant;
      stage_queue    <= arg_req_queue;
      response_valid <= stage_valid;
      response_queue <= stage_queue;
    end
  end

  // BIST ends only at a reset
  always_ff @(posedge clk) begin
    bist_seen <= !rst && bist_active;
  end

  always_comb begin
    assume (!scan_en);
    assume (!bist_seen || bist_active);
    assume (!arg_req_grant || (arg_req_valid && !bist_active));
    assume (arg_rsp_valid == response_valid);
    assume (arg_rsp_queue == response_queue);
  end

  // ==========================================================================
  // Hold condition
  // ==========================================================================

  always_comb begin
    gate_hold : assert (lane.u_lane_gate.enable || lane.hold.holds);
  end

  // ==========================================================================
  // Covers
  // ==========================================================================

  logic responded;

  always_ff @(posedge clk) begin
    responded <= !rst && (responded || arg_rsp_valid);
  end

  always_comb begin
    response : cover (arg_rsp_valid);
    closed_after_response : cover (responded && !lane.u_lane_gate.enable);
  end

endmodule
