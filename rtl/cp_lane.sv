// ============================================================================
// cp_lane.sv  Parser lane for two queues
// ============================================================================

module cp_lane #(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Queue control and status
  input  logic [1:0]            queue_enable,
  output logic [1:0][2:0]       queue_state,
  output logic [1:0][3:0]       queue_error,
  output logic [1:0][5:0]       queue_head,
  output logic [1:0][5:0]       queue_fence,

  // Fetch
  input  logic [1:0][63:0]      ring_filled,
  input  logic [1:0][6:0]       ring_alloc_ptr,
  output logic [1:0][6:0]       lane_free_ptr,
  output logic [1:0]            lane_redirect,
  output logic [1:0][6:0]       lane_redirect_slot,
  output logic [1:0][47:5]      lane_redirect_addr,
  output logic [1:0]            lane_stop,

  // Ring reads
  output logic [1:0]            ring_rd_req,
  output logic [1:0][5:0]       ring_rd_slot,
  input  logic [1:0]            ring_rd_grant,
  input  logic [1:0][255:0]     ring_rd_data,

  // Argument store
  output logic                  arg_req_valid,
  output logic [8:0]            arg_req_addr,
  output logic                  arg_req_queue,
  input  logic                  arg_req_grant,
  input  logic                  arg_rsp_valid,
  input  logic                  arg_rsp_queue,
  input  logic [127:0]          arg_rsp_data,

  // Fence scoreboard
  output logic                  arm_valid,
  output logic [5:0]            arm_fence,
  output logic [15:0]           arm_count,
  input  logic                  arm_grant,
  input  logic [63:0]           fence_released,

  // Dispatch
  output logic                  desc_valid,
  input  logic                  desc_ready,
  output logic [255:0]          desc_beat0,
  output logic [143:0]          desc_beat1,

  // Memory BIST
  input  logic                  bist_active,
  input  logic                  bist_sel_odd,
  output logic [255:0]          bist_line
);

  // ==========================================================================
  // Queues
  // ==========================================================================

  localparam logic [2:0] QUEUE_BASE = 3'(2 * LANE);

  logic               lane_clk;
  logic               bist_q;
  logic [1:0]         enabled;
  logic [1:0]         busy;
  logic [1:0]         request_ready;
  logic [1:0]         request_urgent;
  logic [1:0]         request_load;
  logic [1:0]         request_granted;
  logic [1:0]         record_valid;
  logic [1:0]         arm_ready;
  logic [1:0]         arm_load;
  logic [1:0]         arm_granted;
  logic [1:0]         patch_ready;
  logic [1:0]         patch_take;
  logic [1:0]         patch_first;
  logic               desc_open;
  logic [255:0]       line0;
  logic [255:0]       line1;
  logic [127:0]       record0;
  logic [127:0]       record1;
  logic [15:0]        seq0;
  logic [15:0]        seq1;

  cp_lane_queue u_queue0 (
    .clk             (lane_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .bist_active     (bist_q),
    .queue_enable    (queue_enable[0]),
    .queue_state     (queue_state[0]),
    .queue_error     (queue_error[0]),
    .queue_head      (queue_head[0]),
    .queue_fence     (queue_fence[0]),
    .enabled         (enabled[0]),
    .busy            (busy[0]),
    .ring_filled     (ring_filled[0]),
    .ring_alloc_ptr  (ring_alloc_ptr[0]),
    .free_ptr        (lane_free_ptr[0]),
    .redirect        (lane_redirect[0]),
    .redirect_slot   (lane_redirect_slot[0]),
    .redirect_addr   (lane_redirect_addr[0]),
    .stop            (lane_stop[0]),
    .read_req        (ring_rd_req[0]),
    .read_slot       (ring_rd_slot[0]),
    .read_grant      (ring_rd_grant[0]),
    .read_data       (ring_rd_data[0]),
    .fence_released  (fence_released),
    .request_ready   (request_ready[0]),
    .request_urgent  (request_urgent[0]),
    .request_load    (request_load[0]),
    .request_granted (request_granted[0]),
    .record_valid    (record_valid[0]),
    .record_data     (arg_rsp_data),
    .arm_ready       (arm_ready[0]),
    .arm_load        (arm_load[0]),
    .arm_granted     (arm_granted[0]),
    .patch_ready     (patch_ready[0]),
    .patch_take      (patch_take[0]),
    .desc_open       (desc_open),
    .patch_first     (patch_first[0]),
    .line            (line0),
    .record          (record0),
    .seq             (seq0)
  );

  cp_lane_queue u_queue1 (
    .clk             (lane_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .bist_active     (bist_q),
    .queue_enable    (queue_enable[1]),
    .queue_state     (queue_state[1]),
    .queue_error     (queue_error[1]),
    .queue_head      (queue_head[1]),
    .queue_fence     (queue_fence[1]),
    .enabled         (enabled[1]),
    .busy            (busy[1]),
    .ring_filled     (ring_filled[1]),
    .ring_alloc_ptr  (ring_alloc_ptr[1]),
    .free_ptr        (lane_free_ptr[1]),
    .redirect        (lane_redirect[1]),
    .redirect_slot   (lane_redirect_slot[1]),
    .redirect_addr   (lane_redirect_addr[1]),
    .stop            (lane_stop[1]),
    .read_req        (ring_rd_req[1]),
    .read_slot       (ring_rd_slot[1]),
    .read_grant      (ring_rd_grant[1]),
    .read_data       (ring_rd_data[1]),
    .fence_released  (fence_released),
    .request_ready   (request_ready[1]),
    .request_urgent  (request_urgent[1]),
    .request_load    (request_load[1]),
    .request_granted (request_granted[1]),
    .record_valid    (record_valid[1]),
    .record_data     (arg_rsp_data),
    .arm_ready       (arm_ready[1]),
    .arm_load        (arm_load[1]),
    .arm_granted     (arm_granted[1]),
    .patch_ready     (patch_ready[1]),
    .patch_take      (patch_take[1]),
    .desc_open       (desc_open),
    .patch_first     (patch_first[1]),
    .line            (line1),
    .record          (record1),
    .seq             (seq1)
  );

  // ==========================================================================
  // Shared ports
  // ==========================================================================

  logic           arg_valid_q;
  logic [8:0]     arg_addr_q;
  logic           arg_queue_q;
  logic           arg_last_q;
  logic           arm_valid_q;
  logic [5:0]     arm_fence_q;
  logic [15:0]    arm_count_q;
  logic           arm_queue_q;
  logic           arm_last_q;
  logic           patch_last_q;
  logic           desc_valid_q;

  function automatic logic [1:0] pick_one(input logic [1:0] ready, input logic last);
    if (ready == 2'b11) begin
      pick_one = last ? 2'b01 : 2'b10;
    end else begin
      pick_one = ready;
    end
  endfunction

  // Argument request, woken queue first. A request is withdrawn when its
  // queue is disabled, and the grant of that cycle still counts.
  logic       arg_withdraw;
  logic       arg_open;
  logic [1:0] arg_pick;
  logic       arg_load;

  assign arg_withdraw = arg_valid_q && (bist_q || !enabled[arg_queue_q]);
  assign arg_open     = !arg_valid_q || arg_req_grant || arg_withdraw;
  assign arg_pick     = (|request_urgent) ? pick_one(request_urgent, arg_last_q)
                                          : pick_one(request_ready, arg_last_q);
  assign arg_load     = arg_open && |arg_pick && !bist_q;

  assign request_load    = arg_load ? arg_pick : 2'b00;
  assign request_granted = (arg_valid_q && arg_req_grant) ? {arg_queue_q, !arg_queue_q} : 2'b00;
  assign record_valid    = arg_rsp_valid ? {arg_rsp_queue, !arg_rsp_queue} : 2'b00;

  // ARM
  logic       arm_withdraw;
  logic       arm_open;
  logic [1:0] arm_pick;
  logic       arm_load_any;

  assign arm_withdraw = arm_valid_q && (bist_q || !enabled[arm_queue_q]);
  assign arm_open     = !arm_valid_q || arm_grant || arm_withdraw;
  assign arm_pick     = pick_one(arm_ready, arm_last_q);
  assign arm_load_any = arm_open && |arm_pick && !bist_q;

  assign arm_load    = arm_load_any ? arm_pick : 2'b00;
  assign arm_granted = (arm_valid_q && arm_grant) ? {arm_queue_q, !arm_queue_q} : 2'b00;

  // Descriptor patch, the queues taking turns
  logic       patch_load;
  logic       patch_queue;

  assign patch_take  = desc_valid_q ? 2'b00 : pick_one(patch_ready, patch_last_q);
  assign patch_load  = |patch_take;
  assign patch_queue = patch_take[1];
  assign desc_open   = !desc_valid_q || desc_ready;
  assign patch_first[0] = !patch_ready[1] || (patch_ready[0] && patch_last_q);
  assign patch_first[1] = !patch_ready[0] || (patch_ready[1] && !patch_last_q);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic lane_enable;
  logic desc_clk;

  assign lane_enable = rst || bist_active || bist_q || |busy || arg_valid_q || arm_valid_q
                       || desc_valid_q;

  cp_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  cp_clock_gate u_desc_gate (
    .clk       (lane_clk),
    .enable    (rst || patch_load),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // BIST active comes from the far corner of the die and reaches most of the
  // lane, so the lane stops one cycle after it rises
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      bist_q <= 1'b0;
    end else begin
      bist_q <= bist_active;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      arg_valid_q  <= 1'b0;
      arg_addr_q   <= '0;
      arg_queue_q  <= 1'b0;
      arg_last_q   <= 1'b0;
      arm_valid_q  <= 1'b0;
      arm_fence_q  <= '0;
      arm_count_q  <= '0;
      arm_queue_q  <= 1'b0;
      arm_last_q   <= 1'b0;
      patch_last_q <= 1'b0;
      desc_valid_q <= 1'b0;
    end else begin
      arg_valid_q  <= (arg_valid_q && !arg_open) || arg_load;
      arm_valid_q  <= (arm_valid_q && !arm_open) || arm_load_any;
      desc_valid_q <= ((desc_valid_q && !desc_ready) || patch_load) && !bist_q;
      if (arg_load) begin
        arg_queue_q <= arg_pick[1];
        arg_addr_q  <= arg_pick[1] ? line1[24:16] : line0[24:16];
        arg_last_q  <= arg_pick[1];
      end
      if (arm_load_any) begin
        arm_queue_q <= arm_pick[1];
        arm_fence_q <= arm_pick[1] ? line1[21:16] : line0[21:16];
        arm_count_q <= arm_pick[1] ? line1[47:32] : line0[47:32];
        arm_last_q  <= arm_pick[1];
      end
      if (patch_load) begin
        patch_last_q <= patch_queue;
      end
    end
  end

  // ==========================================================================
  // Descriptor register
  // ==========================================================================

  logic           desc_queue_q;
  logic [7:0]     desc_flags_q;
  logic [8:0]     desc_index_q;
  logic [255:32]  desc_kernel_q;
  logic [127:0]   desc_record_q;
  logic [15:0]    desc_seq_q;

  always_ff @(posedge desc_clk) begin
    desc_queue_q  <= patch_queue;
    desc_flags_q  <= patch_queue ? line1[15:8] : line0[15:8];
    desc_index_q  <= patch_queue ? line1[24:16] : line0[24:16];
    desc_kernel_q <= patch_queue ? line1[255:32] : line0[255:32];
    desc_record_q <= patch_queue ? record1 : record0;
    desc_seq_q    <= patch_queue ? seq1 : seq0;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign arg_req_valid = arg_valid_q;
  assign arg_req_addr  = arg_addr_q;
  assign arg_req_queue = arg_queue_q;

  assign arm_valid = arm_valid_q;
  assign arm_fence = arm_fence_q;
  assign arm_count = arm_count_q;

  assign desc_valid = desc_valid_q;
  assign desc_beat0 = {desc_kernel_q, 7'd0, desc_index_q, desc_flags_q, 5'd0,
                       QUEUE_BASE | {2'b00, desc_queue_q}};
  assign desc_beat1 = {desc_seq_q, desc_record_q};

  assign bist_line = bist_sel_odd ? line1 : line0;

endmodule
