// ============================================================================
// lane_hold_checks.sv  Hold condition of the lane clock gate
// ============================================================================

// ============================================================================
// Queue
// ============================================================================

module cp_lane_queue_hold (
  input  logic           queue_enable,
  input  logic           enabled_q,
  input  logic           enable_q,
  input  logic [2:0]     state_q,
  input  logic [2:0]     state_d,
  input  logic [3:0]     error_q,
  input  logic [3:0]     error_d,
  input  logic [5:0]     fence_q,
  input  logic [5:0]     fence_d,
  input  logic [6:0]     head_q,
  input  logic [6:0]     head_d,
  input  logic           hold_q,
  input  logic           hold_d,
  input  logic           redirect_q,
  input  logic           redirect_d,
  input  logic [7:0]     skip_q,
  input  logic [7:0]     skip_d,
  input  logic           loop_active_q,
  input  logic           loop_active_d,
  input  logic [6:0]     loop_start_q,
  input  logic [6:0]     loop_start_d,
  input  logic [4:0]     loop_last_q,
  input  logic [4:0]     loop_last_d,
  input  logic [4:0]     loop_pos_q,
  input  logic [4:0]     loop_pos_d,
  input  logic [15:0]    loop_left_q,
  input  logic [15:0]    loop_left_d,
  input  logic [15:0]    seq_q,
  input  logic [15:0]    seq_d,
  input  logic           seq_restart_q,
  input  logic           seq_restart_d,
  input  logic           read_req_q,
  input  logic           read_req_d,
  input  logic [5:0]     read_slot_q,
  input  logic [5:0]     read_slot_d,
  input  logic           read_return_q,
  input  logic           read_return_d,
  input  logic           retry_q,
  input  logic           retry_d,
  input  logic           urgent_q,
  input  logic           urgent_d,
  input  logic           line_valid_q,
  input  logic           line_valid_d,
  input  logic           line_fresh_q,
  input  logic           line_fresh_d,
  input  logic           line_drain_q,
  input  logic           line_drain_d,
  input  logic           line_in_loop_q,
  input  logic           line_in_loop_d,
  input  logic [1:0]     line_phase_q,
  input  logic [1:0]     line_phase_d
);

  logic holds;

  // No reset term is needed, because the enables of the line and record
  // gates both contain it
  assign holds = !u_line_gate.enable && !u_record_gate.enable
                 && enabled_q == queue_enable && enable_q == enabled_q
                 && state_d == state_q && error_d == error_q && fence_d == fence_q
                 && head_d == head_q && hold_d == hold_q && redirect_d == redirect_q
                 && skip_d == skip_q && loop_active_d == loop_active_q
                 && loop_start_d == loop_start_q && loop_last_d == loop_last_q
                 && loop_pos_d == loop_pos_q && loop_left_d == loop_left_q
                 && seq_d == seq_q && seq_restart_d == seq_restart_q
                 && read_req_d == read_req_q && read_slot_d == read_slot_q
                 && read_return_d == read_return_q && retry_d == retry_q
                 && urgent_d == urgent_q && line_valid_d == line_valid_q
                 && line_fresh_d == line_fresh_q && line_drain_d == line_drain_q
                 && line_in_loop_d == line_in_loop_q && line_phase_d == line_phase_q;

endmodule

// ============================================================================
// Lane
// ============================================================================

module cp_lane_hold (
  input  logic           bist_active,
  input  logic           bist_q,
  input  logic           arg_valid_q,
  input  logic           arg_open,
  input  logic           arg_load,
  input  logic           arm_valid_q,
  input  logic           arm_open,
  input  logic           arm_load_any,
  input  logic           desc_valid_q,
  input  logic           desc_ready,
  input  logic           patch_load
);

  logic ports_hold;
  logic holds;

  // Port and descriptor registers
  assign ports_hold = !u_desc_gate.enable && bist_q == bist_active
                      && ((arg_valid_q && !arg_open) || arg_load) == arg_valid_q && !arg_load
                      && ((arm_valid_q && !arm_open) || arm_load_any) == arm_valid_q
                      && !arm_load_any
                      && (((desc_valid_q && !desc_ready) || patch_load) && !bist_q) == desc_valid_q;

  assign holds = ports_hold && u_queue0.hold.holds && u_queue1.hold.holds;

endmodule

// ============================================================================
// Binds
// ============================================================================

bind cp_lane_queue cp_lane_queue_hold hold (.*);
bind cp_lane cp_lane_hold hold (.*);
