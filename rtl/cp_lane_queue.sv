// ============================================================================
// cp_lane_queue.sv  Queue state, line and record registers
// ============================================================================

module cp_lane_queue (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           bist_active,

  // Control and status
  input  logic           queue_enable,
  output logic [2:0]     queue_state,
  output logic [3:0]     queue_error,
  output logic [5:0]     queue_head,
  output logic [5:0]     queue_fence,
  output logic           enabled,
  output logic           busy,

  // Fetch
  input  logic [63:0]    ring_filled,
  input  logic [6:0]     ring_alloc_ptr,
  output logic [6:0]     free_ptr,
  output logic           redirect,
  output logic [6:0]     redirect_slot,
  output logic [47:5]    redirect_addr,
  output logic           stop,

  // Ring read
  output logic           read_req,
  output logic [5:0]     read_slot,
  input  logic           read_grant,
  input  logic [255:0]   read_data,

  // Fences
  input  logic [63:0]    fence_released,

  // Argument request port of the lane
  output logic           request_ready,
  output logic           request_urgent,
  input  logic           request_load,
  input  logic           request_granted,
  input  logic           record_valid,
  input  logic [127:0]   record_data,

  // ARM port of the lane
  output logic           arm_ready,
  input  logic           arm_load,
  input  logic           arm_granted,

  // Descriptor register of the lane
  output logic           patch_ready,
  input  logic           patch_take,
  input  logic           desc_open,
  input  logic           patch_first,

  // Packet fields
  output logic [255:0]   line,
  output logic [127:0]   record,
  output logic [15:0]    seq
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic [7:0] OP_DISPATCH = 8'h01;
  localparam logic [7:0] OP_COND     = 8'h02;
  localparam logic [7:0] OP_LOOP     = 8'h03;
  localparam logic [7:0] OP_CHAIN    = 8'h04;
  localparam logic [7:0] OP_WAIT     = 8'h05;
  localparam logic [7:0] OP_ARM      = 8'h06;
  localparam logic [7:0] OP_END      = 8'h07;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_RUNNING = 3'd1;
  localparam logic [2:0] STATE_WAITING = 3'd2;
  localparam logic [2:0] STATE_ENDED   = 3'd3;
  localparam logic [2:0] STATE_ERROR   = 3'd4;

  localparam logic [3:0] ERROR_OPCODE      = 4'd1;
  localparam logic [3:0] ERROR_LOOP_NESTED = 4'd2;
  localparam logic [3:0] ERROR_LOOP_LENGTH = 4'd3;
  localparam logic [3:0] ERROR_CHAIN_LOOP  = 4'd4;

  // Progress of a packet that uses a shared port
  localparam logic [1:0] PHASE_NEW       = 2'd0;
  localparam logic [1:0] PHASE_REQUESTED = 2'd1;
  localparam logic [1:0] PHASE_WAIT_RSP  = 2'd2;
  localparam logic [1:0] PHASE_RECORD    = 2'd3;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic           enabled_q;
  logic           enable_q;
  logic [2:0]     state_q;
  logic [3:0]     error_q;
  logic [5:0]     fence_q;
  logic [6:0]     head_q;
  logic           hold_q;
  logic           redirect_q;
  logic [7:0]     skip_q;
  logic           loop_active_q;
  logic [6:0]     loop_start_q;
  logic [4:0]     loop_last_q;
  logic [4:0]     loop_pos_q;
  logic [15:0]    loop_left_q;
  logic [15:0]    seq_q;
  logic           seq_restart_q;
  logic           read_req_q;
  logic [5:0]     read_slot_q;
  logic           read_return_q;
  logic           retry_q;
  logic           urgent_q;
  logic           line_valid_q;
  logic           line_fresh_q;
  logic           line_drain_q;
  logic           line_in_loop_q;
  logic [1:0]     line_phase_q;
  logic [255:0]   line_q;
  logic [127:0]   record_q;

  // ==========================================================================
  // Decode and conditions
  // ==========================================================================

  logic [7:0]     opcode;
  logic           is_dispatch;
  logic           is_cond;
  logic           is_loop;
  logic           is_chain;
  logic           is_wait;
  logic           is_arm;
  logic           is_end;
  logic           is_bad;
  logic           is_request;
  logic           rising;
  logic           falling;
  logic           running;
  logic           waiting;
  logic           live;
  logic           released;
  logic           woken;
  logic           consume;
  logic           skipped;
  logic           execute;
  logic           control_exec;
  logic           cond_done;
  logic           line_free;
  logic           line_ok;
  logic           head_ready;
  logic           can_read;
  logic           in_loop;
  logic [5:0]     loop_length;

  assign opcode      = line_q[7:0];
  assign is_dispatch = opcode == OP_DISPATCH;
  assign is_cond     = opcode == OP_COND;
  assign is_loop     = opcode == OP_LOOP;
  assign is_chain    = opcode == OP_CHAIN;
  assign is_wait     = opcode == OP_WAIT;
  assign is_arm      = opcode == OP_ARM;
  assign is_end      = opcode == OP_END;
  assign is_bad      = opcode > OP_END;
  assign is_request  = is_dispatch || is_cond;
  assign in_loop     = line_fresh_q ? loop_active_q : line_in_loop_q;
  assign loop_length = line_q[21:16];

  // The enable comes from the register block across the die, so it is
  // registered here before it steers anything
  assign rising   = enabled_q && !enable_q;
  assign falling  = !enabled_q && enable_q;
  assign running  = enabled_q && !bist_active && state_q == STATE_RUNNING;
  assign waiting  = state_q == STATE_WAITING;
  assign live     = enabled_q && !bist_active
                    && (state_q == STATE_RUNNING || state_q == STATE_WAITING);
  assign released = fence_released[fence_q];
  assign woken    = waiting && released && enabled_q && !bist_active;

  // A fresh line is consumed in its first cycle, waiting or not
  assign consume      = line_valid_q && line_fresh_q && live;
  assign skipped      = consume && skip_q != 8'd0;
  assign execute      = line_valid_q && !line_drain_q && running && !skipped;
  assign control_exec = execute && !is_request && !is_arm;

  assign request_ready  = line_valid_q && !line_drain_q && is_request
                          && line_phase_q == PHASE_NEW && (execute || woken);
  assign request_urgent = request_ready && (woken || urgent_q);
  assign arm_ready      = execute && is_arm && line_phase_q == PHASE_NEW;
  assign patch_ready    = line_valid_q && is_dispatch && line_phase_q == PHASE_RECORD
                          && !bist_active;
  assign cond_done      = line_valid_q && is_cond && line_phase_q == PHASE_RECORD
                          && !bist_active;
  assign line_free      = !line_valid_q || patch_take || cond_done;

  // Read ahead only behind a DISPATCH or COND whose record is on its way.
  // Behind a DISPATCH the line must wait for the descriptor register, so
  // read ahead only when that register frees up and this queue is next.
  assign line_ok = !line_valid_q
                   || (!waiting && !retry_q && is_request
                       && (line_phase_q == PHASE_WAIT_RSP || line_phase_q == PHASE_RECORD)
                       && (is_cond || (desc_open && patch_first)));

  assign head_ready = ring_filled[head_q[5:0]] && head_q != ring_alloc_ptr;
  assign can_read   = live && !read_req_q && !read_return_q && !redirect_q && !hold_q
                      && head_ready && line_ok;

  // ==========================================================================
  // COND compare
  // ==========================================================================

  logic [63:0] predicate;
  logic [63:0] immediate;
  logic        predicate_equal;
  logic        predicate_below;
  logic        predicate_less;
  logic        cond_true;

  assign predicate       = record_q[63:0];
  assign immediate       = line_q[127:64];
  assign predicate_equal = predicate == immediate;
  assign predicate_below = predicate < immediate;
  assign predicate_less  = (predicate[63] != immediate[63]) ? predicate[63] : predicate_below;

  always_comb begin
    case (line_q[10:8])
      3'd0:    cond_true = predicate_equal;
      3'd1:    cond_true = !predicate_equal;
      3'd2:    cond_true = predicate_below;
      3'd3:    cond_true = !predicate_below;
      3'd4:    cond_true = predicate_less;
      3'd5:    cond_true = !predicate_less;
      default: cond_true = 1'b1;
    endcase
  end

  // ==========================================================================
  // Next state
  // ==========================================================================

  logic           state_busy;
  logic [2:0]     state_d;
  logic [3:0]     error_d;
  logic [5:0]     fence_d;
  logic [6:0]     head_d;
  logic           hold_d;
  logic           redirect_d;
  logic [7:0]     skip_d;
  logic           loop_active_d;
  logic [6:0]     loop_start_d;
  logic [4:0]     loop_last_d;
  logic [4:0]     loop_pos_d;
  logic [15:0]    loop_left_d;
  logic [15:0]    seq_d;
  logic           seq_restart_d;
  logic           read_req_d;
  logic [5:0]     read_slot_d;
  logic           read_return_d;
  logic           retry_d;
  logic           urgent_d;
  logic           line_valid_d;
  logic           line_fresh_d;
  logic           line_drain_d;
  logic           line_in_loop_d;
  logic [1:0]     line_phase_d;
  logic           line_leave;
  logic           capture;

  always_comb begin
    state_d        = state_q;
    error_d        = error_q;
    fence_d        = fence_q;
    head_d         = head_q;
    hold_d         = redirect_q;
    redirect_d     = 1'b0;
    skip_d         = skip_q;
    loop_active_d  = loop_active_q;
    loop_start_d   = loop_start_q;
    loop_last_d    = loop_last_q;
    loop_pos_d     = loop_pos_q;
    loop_left_d    = loop_left_q;
    seq_d          = seq_q;
    seq_restart_d  = seq_restart_q;
    line_fresh_d   = line_fresh_q;
    line_drain_d   = line_drain_q;
    line_in_loop_d = line_in_loop_q;
    line_phase_d   = line_phase_q;
    line_leave     = 1'b0;

    // Consume: head advance, loop wrap, skip
    if (consume) begin
      line_fresh_d   = 1'b0;
      line_in_loop_d = loop_active_q;
      head_d         = head_q + 7'd1;
      if (loop_active_q) begin
        if (loop_pos_q == loop_last_q) begin
          loop_pos_d = 5'd0;
          if (loop_left_q != 16'd1) begin
            head_d      = loop_start_q;
            loop_left_d = loop_left_q - 16'd1;
          end else begin
            loop_active_d = 1'b0;
          end
        end else begin
          loop_pos_d = loop_pos_q + 5'd1;
        end
      end
      if (skipped) begin
        skip_d     = skip_q - 8'd1;
        line_leave = 1'b1;
      end
    end

    // Control packets
    if (control_exec) begin
      line_leave = 1'b1;
      if (is_end) begin
        state_d = STATE_ENDED;
      end else if (is_bad) begin
        state_d = STATE_ERROR;
        error_d = ERROR_OPCODE;
      end else if (is_wait) begin
        state_d = STATE_WAITING;
        fence_d = line_q[21:16];
      end else if (is_chain) begin
        if (in_loop) begin
          state_d = STATE_ERROR;
          error_d = ERROR_CHAIN_LOOP;
        end else begin
          redirect_d = 1'b1;
        end
      end else if (is_loop) begin
        if (in_loop) begin
          state_d = STATE_ERROR;
          error_d = ERROR_LOOP_NESTED;
        end else if (loop_length == 6'd0 || loop_length > 6'd32) begin
          state_d = STATE_ERROR;
          error_d = ERROR_LOOP_LENGTH;
        end else if (line_q[47:32] == 16'd0) begin
          skip_d = {2'b00, loop_length};
        end else begin
          loop_active_d = 1'b1;
          loop_start_d  = line_fresh_q ? head_q + 7'd1 : head_q;
          loop_last_d   = 5'(loop_length - 6'd1);
          loop_pos_d    = 5'd0;
          loop_left_d   = line_q[47:32];
        end
      end
    end

    // Wake
    if (woken) begin
      state_d = STATE_RUNNING;
    end

    // Argument request and record, a woken queue keeping its priority until
    // its request is loaded
    urgent_d = request_urgent;
    if (request_load) begin
      urgent_d     = 1'b0;
      line_phase_d = PHASE_REQUESTED;
      line_fresh_d = 1'b0;
    end
    if (request_granted) begin
      line_phase_d = PHASE_WAIT_RSP;
    end
    if (record_valid) begin
      line_phase_d = PHASE_RECORD;
    end

    // ARM. No line is read behind an ARM before its grant, so a WAIT that
    // follows tests its fence five cycles after the grant at the earliest,
    // when the scoreboard has added the count three cycles after the grant.
    if (arm_load) begin
      line_phase_d = PHASE_REQUESTED;
      line_fresh_d = 1'b0;
    end
    if (arm_granted) begin
      line_leave = 1'b1;
    end

    // Descriptor patch
    if (patch_take) begin
      line_leave    = 1'b1;
      seq_d         = seq_restart_q ? 16'd0 : seq_q + 16'd1;
      seq_restart_d = 1'b0;
    end

    // COND result
    if (cond_done) begin
      line_leave = 1'b1;
      if (!line_drain_q) begin
        skip_d = cond_true ? 8'd0 : line_q[39:32];
      end
    end

    // Line capture, or drop and read again when the register is taken
    capture      = read_return_q && line_free && enabled_q && !bist_active;
    retry_d      = (retry_q && line_valid_q)
                   || (read_return_q && !line_free && enabled_q && !bist_active);
    line_valid_d = (line_valid_q && !line_leave) || capture;
    if (capture) begin
      line_fresh_d = 1'b1;
      line_phase_d = PHASE_NEW;
      line_drain_d = 1'b0;
    end

    // Ring read
    read_return_d = read_req_q && read_grant && !bist_active;
    read_req_d    = (read_req_q && !read_grant && !bist_active) || can_read;
    read_slot_d   = can_read ? head_q[5:0] : read_slot_q;

    // Enable cleared: stop at the packet boundary, but let a packet whose
    // record read was granted finish
    if (falling) begin
      state_d       = STATE_IDLE;
      read_req_d    = 1'b0;
      read_return_d = 1'b0;
      retry_d       = 1'b0;
      if (line_valid_d && is_request
          && (line_phase_d == PHASE_WAIT_RSP || line_phase_d == PHASE_RECORD)) begin
        line_drain_d = 1'b1;
      end else begin
        line_valid_d = 1'b0;
      end
    end

    // Enable set: restart at slot 0
    if (rising) begin
      state_d       = STATE_RUNNING;
      error_d       = 4'd0;
      fence_d       = 6'd0;
      head_d        = 7'd0;
      hold_d        = 1'b1;
      skip_d        = 8'd0;
      loop_active_d = 1'b0;
      retry_d       = 1'b0;
      // A descriptor still draining from the old stream keeps its number
      if (line_valid_d && is_dispatch) begin
        seq_restart_d = 1'b1;
      end else begin
        seq_d         = 16'd0;
        seq_restart_d = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      enabled_q      <= 1'b0;
      enable_q       <= 1'b0;
      state_q        <= STATE_IDLE;
      error_q        <= '0;
      fence_q        <= '0;
      head_q         <= '0;
      hold_q         <= 1'b0;
      redirect_q     <= 1'b0;
      skip_q         <= '0;
      loop_active_q  <= 1'b0;
      loop_start_q   <= '0;
      loop_last_q    <= '0;
      loop_pos_q     <= '0;
      loop_left_q    <= '0;
      seq_q          <= '0;
      seq_restart_q  <= 1'b0;
      read_req_q     <= 1'b0;
      read_slot_q    <= '0;
      read_return_q  <= 1'b0;
      retry_q        <= 1'b0;
      urgent_q       <= 1'b0;
      line_valid_q   <= 1'b0;
      line_fresh_q   <= 1'b0;
      line_drain_q   <= 1'b0;
      line_in_loop_q <= 1'b0;
      line_phase_q   <= PHASE_NEW;
    end else begin
      enabled_q      <= queue_enable;
      enable_q       <= enabled_q;
      state_q        <= state_d;
      error_q        <= error_d;
      fence_q        <= fence_d;
      head_q         <= head_d;
      hold_q         <= hold_d;
      redirect_q     <= redirect_d;
      skip_q         <= skip_d;
      loop_active_q  <= loop_active_d;
      loop_start_q   <= loop_start_d;
      loop_last_q    <= loop_last_d;
      loop_pos_q     <= loop_pos_d;
      loop_left_q    <= loop_left_d;
      seq_q          <= seq_d;
      seq_restart_q  <= seq_restart_d;
      read_req_q     <= read_req_d;
      read_slot_q    <= read_slot_d;
      read_return_q  <= read_return_d;
      retry_q        <= retry_d;
      urgent_q       <= urgent_d;
      line_valid_q   <= line_valid_d;
      line_fresh_q   <= line_fresh_d;
      line_drain_q   <= line_drain_d;
      line_in_loop_q <= line_in_loop_d;
      line_phase_q   <= line_phase_d;
    end
  end

  // Line register loads every cycle during BIST to feed the comparator
  logic line_clk;
  logic record_clk;

  cp_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (rst || bist_active || (read_return_q && line_free)),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  cp_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (rst || record_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= read_data;
  end

  always_ff @(posedge record_clk) begin
    record_q <= record_data;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign state_busy = state_q == STATE_RUNNING || state_q == STATE_WAITING;
  assign busy       = state_busy || line_valid_q || read_req_q || read_return_q
                      || redirect_q || hold_q || queue_enable != enabled_q
                      || enabled_q != enable_q;

  assign enabled       = enabled_q;
  assign queue_state   = state_q;
  assign queue_error   = error_q;
  assign queue_head    = head_q[5:0];
  assign queue_fence   = fence_q;
  assign free_ptr      = loop_active_q ? loop_start_q : head_q;
  assign redirect      = redirect_q;
  assign redirect_slot = head_q;
  assign redirect_addr = line_q[106:64];
  assign stop          = state_q == STATE_ENDED || state_q == STATE_ERROR;
  assign read_req      = read_req_q;
  assign read_slot     = read_slot_q;
  assign line          = line_q;
  assign record        = record_q;
  assign seq           = seq_q;

endmodule
