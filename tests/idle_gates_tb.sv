// ============================================================================
// idle_gates_tb.sv  Clock gates closed in the idle window
// ============================================================================
`timescale 1ns/1ps

module idle_gates_tb;

  barrow_cp_tb bench ();

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  // The window is the one that a first run of the bench printed. The verdict
  // waits for the end of the run, so a run that stops before the window ends
  // fails.
  real from_ns      = 0.0;
  real to_ns        = 0.0;
  bit  given        = 1'b0;
  bit  watching     = 1'b0;
  bit  window_ended = 1'b0;

  initial begin
    given = $value$plusargs("gates_from_ns=%f", from_ns) && $value$plusargs("gates_to_ns=%f", to_ns)
            && to_ns > from_ns;
    if (given) begin
      #(from_ns);
      watching = 1'b1;
      $display("IDLE_GATES window_start_ns %0.3f", $realtime);
      #(to_ns - from_ns);
      watching     = 1'b0;
      window_ended = 1'b1;
      $display("IDLE_GATES window_end_ns %0.3f", $realtime);
    end
  end

  // --------------------------------------------------------------------------
  // Gates
  // --------------------------------------------------------------------------
  int gates      = 0;
  int open_gates = 0;
  bit lane_watched[int];
  bit lane_ran[int];

  function automatic int lane_of(input string gate);
    for (int lane = 0; lane < bench.dut.LANES; lane++) begin
      if (gate == $sformatf("idle_gates_tb.bench.dut.g_lane[%0d].u_lane.u_lane_gate", lane)) begin
        return lane;
      end
    end
    return -1;
  endfunction

  function automatic void enrol(input string gate, input bit ran);
    int lane = lane_of(gate);
    gates++;
    if (lane >= 0) begin
      lane_watched[lane] = 1'b1;
      lane_ran[lane]     = ran;
    end
  endfunction

  function automatic void opened(input string gate);
    int lane = lane_of(gate);
    open_gates++;
    if (lane >= 0) begin
      $display("IDLE_GATES FAIL: lane %0d clock gate %s open at %0.3f ns", lane, gate, $realtime);
    end else begin
      $display("IDLE_GATES FAIL: clock gate %s open at %0.3f ns", gate, $realtime);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  // A lane gate whose clock never ran before the window would pass with a
  // watch that sees nothing, so each one must have run.
  final begin
    string reasons[$];
    string joined;

    if (!given) begin
      reasons.push_back("no window given in +gates_from_ns and +gates_to_ns");
    end else if (!window_ended) begin
      reasons.push_back($sformatf("the run ended at %0.3f ns, before the window from %0.3f to %0.3f ns ended",
                                  $realtime, from_ns, to_ns));
    end else if (gates == 0) begin
      reasons.push_back("no clock gate watched");
    end else begin
      for (int lane = 0; lane < bench.dut.LANES; lane++) begin
        if (!lane_watched.exists(lane)) begin
          reasons.push_back($sformatf("lane %0d clock gate not watched", lane));
        end else if (!lane_ran[lane]) begin
          reasons.push_back($sformatf("lane %0d clock gate never ran before the window", lane));
        end
      end
      if (open_gates > 0) begin
        reasons.push_back($sformatf("%0d of %0d clock gates open in the window", open_gates, gates));
      end
    end
    if (bench.failed) begin
      reasons.push_back("the bench failed");
    end

    if (reasons.size() == 0) begin
      $display("IDLE_GATES PASS: %0d clock gates, the lane gates of lanes 0 to %0d among them, closed from %0.3f to %0.3f ns",
               gates, bench.dut.LANES - 1, from_ns, to_ns);
    end else begin
      joined = reasons[0];
      for (int i = 1; i < reasons.size(); i++) begin
        joined = {joined, ", ", reasons[i]};
      end
      $display("IDLE_GATES FAIL: %s", joined);
    end
  end

endmodule

// ============================================================================
// Watch on every clock gate wrapper
// ============================================================================
module idle_gate_watch (
  input logic gated_clk
);

  localparam string SUFFIX = ".u_idle_watch";

  string gate;
  bit    ran  = 1'b0;
  bit    open = 1'b0;

  initial begin
    gate = $sformatf("%m");
    gate = gate.substr(0, gate.len() - SUFFIX.len() - 1);
    @(posedge idle_gates_tb.watching);
    idle_gates_tb.enrol(gate, ran);
  end

  always @(posedge gated_clk) begin
    if (idle_gates_tb.watching) begin
      if (!open) begin
        open = 1'b1;
        idle_gates_tb.opened(gate);
      end
    end else if (!idle_gates_tb.window_ended) begin
      ran = 1'b1;
    end
  end

endmodule

bind cp_clock_gate idle_gate_watch u_idle_watch (
  .gated_clk (gated_clk)
);
