// ============================================================================
// barrow_cp.sv  Command-list chaining engine, top level
// ============================================================================

module barrow_cp #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [47:5]  fetch_addr,
  output logic [8:0]   fetch_tag,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [8:0]   fill_tag,
  input  logic [255:0] fill_data,

  input  logic         argw_valid,
  output logic         argw_ready,
  input  logic [8:0]   argw_addr,
  input  logic [5:0]   argw_fence,
  input  logic [127:0] argw_data,

  output logic         disp_valid,
  input  logic         disp_ready,
  output logic         disp_last,
  output logic [255:0] disp_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic rst_core;
  logic rst_reg;

  cp_reset_sync u_reset_core (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  cp_reset_sync u_reset_reg (
    .clk   (reg_clk),
    .rst_n (rst_reg_n),
    .rst   (rst_reg)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Unit interconnect
  // --------------------------------------------------------------------------
  logic [7:0]               queue_enable;
  logic [7:0][47:5]         queue_base;
  logic [7:0][2:0]          queue_state;
  logic [7:0][3:0]          queue_error;
  logic [7:0][5:0]          queue_head;
  logic [7:0][5:0]          queue_fence;

  logic [7:0][63:0]         ring_filled;
  logic [7:0][6:0]          ring_alloc_ptr;
  logic [7:0][6:0]          lane_free_ptr;
  logic [7:0]               lane_redirect;
  logic [7:0][6:0]          lane_redirect_slot;
  logic [7:0][47:5]         lane_redirect_addr;
  logic [7:0]               lane_stop;

  logic [7:0]               ring_rd_req;
  logic [7:0][5:0]          ring_rd_slot;
  logic [7:0]               ring_rd_grant;
  logic [7:0][255:0]        ring_rd_data;
  logic [7:0]               ring_wr_en;
  logic [5:0]               ring_wr_slot;
  logic [255:0]             ring_wr_data;

  logic                     fills_outstanding;
  logic                     fill_tag_error;
  logic                     fill_tag_error_clear;

  logic [LANES-1:0]         arg_req_valid;
  logic [LANES-1:0][8:0]    arg_req_addr;
  logic [LANES-1:0]         arg_req_queue;
  logic [LANES-1:0]         arg_req_grant;
  logic [LANES-1:0]         arg_rsp_valid;
  logic [LANES-1:0]         arg_rsp_queue;
  logic [LANES-1:0][127:0]  arg_rsp_data;
  logic                     fence_dec_valid;
  logic [5:0]               fence_dec_id;

  logic [LANES-1:0]         arm_valid;
  logic [LANES-1:0][5:0]    arm_fence;
  logic [LANES-1:0][15:0]   arm_count;
  logic [LANES-1:0]         arm_grant;
  logic [63:0]              fence_released;
  logic [63:0][15:0]        fence_count;
  logic [63:0]              fence_overflow;
  logic [63:0]              fence_overflow_clear;

  logic [LANES-1:0]         desc_valid;
  logic [LANES-1:0]         desc_ready;
  logic [LANES-1:0][255:0]  desc_beat0;
  logic [LANES-1:0][143:0]  desc_beat1;
  logic [31:0]              dispatch_count;

  logic                     bist_hold;
  logic                     bist_active;
  logic [9:0]               bist_select;
  logic                     bist_sel_odd;
  logic [7:0]               bist_ring_ce;
  logic [1:0]               bist_arg_ce;
  logic                     bist_we;
  logic [7:0]               bist_addr;
  logic                     bist_wdata;
  logic [LANES-1:0][255:0]  bist_line;
  logic [1:0][127:0]        arg_bank_rdata;

  // --------------------------------------------------------------------------
  // Fill and fetch
  // --------------------------------------------------------------------------
  cp_fetch u_fetch (
    .clk                  (core_clk),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .queue_enable         (queue_enable),
    .queue_base           (queue_base),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_addr           (fetch_addr),
    .fetch_tag            (fetch_tag),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_tag             (fill_tag),
    .fill_data            (fill_data),
    .ring_filled          (ring_filled),
    .ring_alloc_ptr       (ring_alloc_ptr),
    .lane_free_ptr        (lane_free_ptr),
    .lane_redirect        (lane_redirect),
    .lane_redirect_slot   (lane_redirect_slot),
    .lane_redirect_addr   (lane_redirect_addr),
    .lane_stop            (lane_stop),
    .ring_wr_en           (ring_wr_en),
    .ring_wr_slot         (ring_wr_slot),
    .ring_wr_data         (ring_wr_data),
    .fills_outstanding    (fills_outstanding),
    .fill_tag_error       (fill_tag_error),
    .fill_tag_error_clear (fill_tag_error_clear),
    .bist_hold            (bist_hold),
    .bist_active          (bist_active)
  );

  // --------------------------------------------------------------------------
  // Staging rings
  // --------------------------------------------------------------------------
  cp_ring u_ring_q0 (
    .clk         (core_clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .wr_en       (ring_wr_en[0]),
    .wr_slot     (ring_wr_slot),
    .wr_data     (ring_wr_data),
    .rd_req      (ring_rd_req[0]),
    .rd_slot     (ring_rd_slot[0]),
    .rd_grant    (ring_rd_grant[0]),
    .rd_data     (ring_rd_data[0]),
    .bist_active (bist_select[0]),
    .bist_ce     (bist_ring_ce[0]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wdata)
  );

  cp_ring u_ring_q1 (
    .clk         (core_clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .wr_en       (ring_wr_en[1]),
    .wr_slot     (ring_wr_slot),
    .wr_data     (ring_wr_data),
    .rd_req      (ring_rd_req[1]),
    .rd_slot     (ring_rd_slot[1]),
    .rd_grant    (ring_rd_grant[1]),
    .rd_data     (ring_rd_data[1]),
    .bist_active (bist_select[1]),
    .bist_ce     (bist_ring_ce[1]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wdata)
  );

  cp_ring u_ring_q2 (
    .clk         (core_clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .wr_en       (ring_wr_en[2]),
    .wr_slot     (ring_wr_slot),
    .wr_data     (ring_wr_data),
    .rd_req      (ring_rd_req[2]),
    .rd_slot     (ring_rd_slot[2]),
    .rd_grant    (ring_rd_grant[2]),
    .rd_data     (ring_rd_data[2]),
    .bist_active (bist_select[2]),
    .bist_ce     (bist_ring_ce[2]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wdata)
  );

  cp_ring u_ring_q3 (
    .clk         (core_clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .wr_en       (ring_wr_en[3]),
    .wr_slot     (ring_wr_slot),
    .wr_data     (ring_wr_data),
    .rd_req      (ring_rd_req[3]),
    .rd_slot     (ring_rd_slot[3]),
    .rd_grant    (ring_rd_grant[3]),
    .rd_data     (ring_rd_data[3]),
    .bist_active (bist_select[3]),
    .bist_ce     (bist_ring_ce[3]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wdata)
  );

  cp_ring u_ring_q4 (
    .clk         (core_clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .wr_en       (ring_wr_en[4]),
    .wr_slot     (ring_wr_slot),
    .wr_data     (ring_wr_data),
    .rd_req      (ring_rd_req[4]),
    .rd_slot     (ring_rd_slot[4]),
    .rd_grant    (ring_rd_grant[4]),
    .rd_data     (ring_rd_data[4]),
    .bist_active (bist_select[4]),
    .bist_ce     (bist_ring_ce[4]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wdata)
  );

  cp_ring u_ring_q5 (
    .clk         (core_clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .wr_en       (ring_wr_en[5]),
    .wr_slot     (ring_wr_slot),
    .wr_data     (ring_wr_data),
    .rd_req      (ring_rd_req[5]),
    .rd_slot     (ring_rd_slot[5]),
    .rd_grant    (ring_rd_grant[5]),
    .rd_data     (ring_rd_data[5]),
    .bist_active (bist_select[5]),
    .bist_ce     (bist_ring_ce[5]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wdata)
  );

  cp_ring u_ring_q6 (
    .clk         (core_clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .wr_en       (ring_wr_en[6]),
    .wr_slot     (ring_wr_slot),
    .wr_data     (ring_wr_data),
    .rd_req      (ring_rd_req[6]),
    .rd_slot     (ring_rd_slot[6]),
    .rd_grant    (ring_rd_grant[6]),
    .rd_data     (ring_rd_data[6]),
    .bist_active (bist_select[6]),
    .bist_ce     (bist_ring_ce[6]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wdata)
  );

  cp_ring u_ring_q7 (
    .clk         (core_clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .wr_en       (ring_wr_en[7]),
    .wr_slot     (ring_wr_slot),
    .wr_data     (ring_wr_data),
    .rd_req      (ring_rd_req[7]),
    .rd_slot     (ring_rd_slot[7]),
    .rd_grant    (ring_rd_grant[7]),
    .rd_data     (ring_rd_data[7]),
    .bist_active (bist_select[7]),
    .bist_ce     (bist_ring_ce[7]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wdata)
  );
  // --------------------------------------------------------------------------
  // Parser lanes
  // --------------------------------------------------------------------------
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cp_lane #(
      .LANE (l)
    ) u_lane (
      .clk                (core_clk),
      .rst                (rst_core),
      .scan_en            (scan_en),
      .queue_enable       (queue_enable[2*l +: 2]),
      .queue_state        (queue_state[2*l +: 2]),
      .queue_error        (queue_error[2*l +: 2]),
      .queue_head         (queue_head[2*l +: 2]),
      .queue_fence        (queue_fence[2*l +: 2]),
      .ring_filled        (ring_filled[2*l +: 2]),
      .ring_alloc_ptr     (ring_alloc_ptr[2*l +: 2]),
      .lane_free_ptr      (lane_free_ptr[2*l +: 2]),
      .lane_redirect      (lane_redirect[2*l +: 2]),
      .lane_redirect_slot (lane_redirect_slot[2*l +: 2]),
      .lane_redirect_addr (lane_redirect_addr[2*l +: 2]),
      .lane_stop          (lane_stop[2*l +: 2]),
      .ring_rd_req        (ring_rd_req[2*l +: 2]),
      .ring_rd_slot       (ring_rd_slot[2*l +: 2]),
      .ring_rd_grant      (ring_rd_grant[2*l +: 2]),
      .ring_rd_data       (ring_rd_data[2*l +: 2]),
      .arg_req_valid      (arg_req_valid[l]),
      .arg_req_addr       (arg_req_addr[l]),
      .arg_req_queue      (arg_req_queue[l]),
      .arg_req_grant      (arg_req_grant[l]),
      .arg_rsp_valid      (arg_rsp_valid[l]),
      .arg_rsp_queue      (arg_rsp_queue[l]),
      .arg_rsp_data       (arg_rsp_data[l]),
      .arm_valid          (arm_valid[l]),
      .arm_fence          (arm_fence[l]),
      .arm_count          (arm_count[l]),
      .arm_grant          (arm_grant[l]),
      .fence_released     (fence_released),
      .desc_valid         (desc_valid[l]),
      .desc_ready         (desc_ready[l]),
      .desc_beat0         (desc_beat0[l]),
      .desc_beat1         (desc_beat1[l]),
      .bist_active        (bist_active),
      .bist_sel_odd       (bist_sel_odd),
      .bist_line          (bist_line[l])
    );
  end

  // --------------------------------------------------------------------------
  // Argument store and fences
  // --------------------------------------------------------------------------
  cp_argstore #(
    .LANES (LANES)
  ) u_argstore (
    .clk             (core_clk),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .argw_valid      (argw_valid),
    .argw_ready      (argw_ready),
    .argw_addr       (argw_addr),
    .argw_fence      (argw_fence),
    .argw_data       (argw_data),
    .arg_req_valid   (arg_req_valid),
    .arg_req_addr    (arg_req_addr),
    .arg_req_queue   (arg_req_queue),
    .arg_req_grant   (arg_req_grant),
    .arg_rsp_valid   (arg_rsp_valid),
    .arg_rsp_queue   (arg_rsp_queue),
    .arg_rsp_data    (arg_rsp_data),
    .fence_dec_valid (fence_dec_valid),
    .fence_dec_id    (fence_dec_id),
    .bist_active     (bist_active),
    .bist_arg_select (bist_select[9:8]),
    .bist_arg_ce     (bist_arg_ce),
    .bist_arg_we     (bist_we),
    .bist_arg_addr   (bist_addr),
    .bist_arg_wdata  (bist_wdata),
    .arg_bank_rdata  (arg_bank_rdata)
  );

  cp_fence #(
    .LANES (LANES)
  ) u_fence (
    .clk                  (core_clk),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .fence_dec_valid      (fence_dec_valid),
    .fence_dec_id         (fence_dec_id),
    .arm_valid            (arm_valid),
    .arm_fence            (arm_fence),
    .arm_count            (arm_count),
    .arm_grant            (arm_grant),
    .fence_released       (fence_released),
    .fence_count          (fence_count),
    .fence_overflow       (fence_overflow),
    .fence_overflow_clear (fence_overflow_clear)
  );

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------
  cp_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk            (core_clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_beat0     (desc_beat0),
    .desc_beat1     (desc_beat1),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_last      (disp_last),
    .disp_data      (disp_data),
    .dispatch_count (dispatch_count)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        req_level;
  logic        req_sync;
  logic        req_we;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic        ack_sync;
  logic        ack_performed;
  logic [31:0] ack_rdata;

  cp_regport u_regport (
    .clk           (reg_clk),
    .rst           (rst_reg),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr[15:2]),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .req_level     (req_level),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_sync      (ack_sync),
    .ack_performed (ack_performed),
    .ack_rdata     (ack_rdata)
  );

  cp_sync u_req_sync (
    .clk (core_clk),
    .d   (req_level),
    .q   (req_sync)
  );

  cp_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  cp_regs u_regs (
    .clk                  (core_clk),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .req_sync             (req_sync),
    .req_we               (req_we),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack_level            (ack_level),
    .ack_performed        (ack_performed),
    .ack_rdata            (ack_rdata),
    .queue_enable         (queue_enable),
    .queue_base           (queue_base),
    .queue_state          (queue_state),
    .queue_error          (queue_error),
    .queue_head           (queue_head),
    .queue_fence          (queue_fence),
    .fence_count          (fence_count),
    .fence_overflow       (fence_overflow),
    .fence_overflow_clear (fence_overflow_clear),
    .dispatch_count       (dispatch_count),
    .fills_outstanding    (fills_outstanding),
    .fill_tag_error       (fill_tag_error),
    .fill_tag_error_clear (fill_tag_error_clear),
    .bist_active          (bist_active)
  );

  // --------------------------------------------------------------------------
  // Memory BIST and TAP
  // --------------------------------------------------------------------------
  logic       bist_run;
  logic       run_sync;
  logic       bist_done;
  logic       bist_done_sync;
  logic [9:0] bist_fail;

  // Scan test holds the TAP in reset, so BIST cannot start
  logic tap_reset_n;

  assign tap_reset_n = trst_n & ~scan_mode;

  cp_tap u_tap (
    .tck            (tck),
    .trst_n         (tap_reset_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .tap_tdo_en     (tap_tdo_en),
    .bist_run       (bist_run),
    .bist_done_sync (bist_done_sync),
    .bist_fail      (bist_fail)
  );

  // The run flop drives the first stage directly
  cp_sync u_run_sync (
    .clk (core_clk),
    .d   (bist_run),
    .q   (run_sync)
  );

  cp_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (bist_done_sync)
  );

  cp_mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk               (core_clk),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .run_sync          (run_sync),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .fills_outstanding (fills_outstanding),
    .bist_hold         (bist_hold),
    .bist_active       (bist_active),
    .bist_select       (bist_select),
    .bist_ring_ce      (bist_ring_ce),
    .bist_arg_ce       (bist_arg_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_sel_odd      (bist_sel_odd),
    .bist_line         (bist_line),
    .arg_bank_rdata    (arg_bank_rdata)
  );

endmodule
