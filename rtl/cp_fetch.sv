// ============================================================================
// cp_fetch.sv  Line fetch, slot tracking and fill intake
// ============================================================================

module cp_fetch (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [7:0]        queue_enable,
  input  logic [7:0][47:5]  queue_base,

  output logic              fetch_valid,
  input  logic              fetch_ready,
  output logic [47:5]       fetch_addr,
  output logic [8:0]        fetch_tag,

  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [8:0]        fill_tag,
  input  logic [255:0]      fill_data,

  output logic [7:0][63:0]  ring_filled,
  output logic [7:0][6:0]   ring_alloc_ptr,
  input  logic [7:0][6:0]   lane_free_ptr,
  input  logic [7:0]        lane_redirect,
  input  logic [7:0][6:0]   lane_redirect_slot,
  input  logic [7:0][47:5]  lane_redirect_addr,
  input  logic [7:0]        lane_stop,

  output logic [7:0]        ring_wr_en,
  output logic [5:0]        ring_wr_slot,
  output logic [255:0]      ring_wr_data,

  output logic              fills_outstanding,
  output logic              fill_tag_error,
  input  logic              fill_tag_error_clear,

  input  logic              bist_hold,
  input  logic              bist_active
);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic        clk_fill;
  logic        clk_intake;
  logic        clk_write;
  logic        fill_busy;
  logic        intake_busy;

  logic [7:0]  enable_q;
  logic [7:0]  ready_q;
  logic [7:0]  wr_en_q;
  logic        fills_outstanding_q;
  logic        fill_tag_error_q;
  logic        fetch_valid_q;
  logic        skid_valid_q;
  logic [8:0]  skid_tag_q;
  logic        skid_drop;
  logic [7:0]  drop_hit;
  logic        intake_valid_q;

  assign fill_busy = rst
                   | (|(queue_enable ^ enable_q))
                   | (|(queue_enable & ~lane_stop))
                   | (|lane_redirect)
                   | fetch_valid_q
                   | skid_valid_q
                   | intake_valid_q
                   | (|wr_en_q)
                   | fills_outstanding_q
                   | fill_tag_error_clear;

  // The intake gate sits on core_clk itself, outside the region gate, and
  // takes fill_valid straight from the port, so that a fill that no slot
  // expects still reaches the tag check while the region sleeps.
  assign intake_busy = rst | fill_valid | intake_valid_q;

  cp_clock_gate u_gate_fill (
    .clk       (clk),
    .enable    (fill_busy),
    .scan_en   (scan_en),
    .gated_clk (clk_fill)
  );

  cp_clock_gate u_gate_intake (
    .clk       (clk),
    .enable    (intake_busy),
    .scan_en   (scan_en),
    .gated_clk (clk_intake)
  );

  cp_clock_gate u_gate_write (
    .clk       (clk_fill),
    .enable    (rst | intake_valid_q),
    .scan_en   (scan_en),
    .gated_clk (clk_write)
  );

  // --------------------------------------------------------------------------
  // Queue events
  // --------------------------------------------------------------------------
  logic [7:0] rise;
  logic [7:0] flush;
  logic [7:0] eligible;
  logic [7:0] request;

  assign rise     = queue_enable & ~enable_q;
  assign flush    = rise | lane_redirect;
  assign eligible = ready_q & queue_enable;
  assign request  = eligible & {8{~bist_hold & ~skid_valid_q}};

  // --------------------------------------------------------------------------
  // Round-robin request arbiter
  // --------------------------------------------------------------------------
  logic [2:0]  last_q;
  logic [7:0]  grant;
  logic [2:0]  grant_queue;
  logic        issue;

  always_comb begin
    grant       = '0;
    grant_queue = last_q;
    for (int offset = 8; offset >= 1; offset--) begin
      if (request[3'(last_q + 3'(offset))]) begin
        grant       = '0;
        grant[3'(last_q + 3'(offset))] = 1'b1;
        grant_queue = 3'(last_q + 3'(offset));
      end
    end
  end

  assign issue = |request;

  always_ff @(posedge clk_fill) begin
    if (rst) begin
      last_q <= '0;
    end else if (issue) begin
      last_q <= grant_queue;
    end
  end

  // --------------------------------------------------------------------------
  // Per-queue line address, alloc pointer and slot state
  // --------------------------------------------------------------------------
  logic [7:0][47:5] grant_line;
  logic [7:0][5:0]  grant_slot;
  logic [7:0][63:0] slot_busy;
  logic [7:0]       ready_next;

  logic [7:0][63:0] slot_marked;
  logic [7:0]       intake_hit;
  logic [8:0]       intake_tag_q;
  logic [255:0]     intake_data_q;

  assign intake_hit = {8{intake_valid_q}} & (8'd1 << intake_tag_q[8:6]);

  // Skid withdrawal
  // A request parked behind the presented one is dropped once its queue
  // stops, at END or in error (lane_stop), or is disabled, or a BIST run
  // holds fetch, and its slot is freed, since no fill will come for it.
  assign skid_drop = skid_valid_q & (~queue_enable[skid_tag_q[8:6]]
                                     | lane_stop[skid_tag_q[8:6]]
                                     | bist_hold);
  assign drop_hit  = {8{skid_drop}} & (8'd1 << skid_tag_q[8:6]);

  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic         clk_queue;
    logic         clk_slot;
    logic [20:5]  line_low_q;
    logic [47:21] line_high_q;
    logic         carry_q;
    logic [6:0]   alloc_q;
    logic [63:0]  pending_q;
    logic [63:0]  marked_q;
    logic [63:0]  alloc_one;
    logic [63:0]  fill_one;
    logic [63:0]  drop_one;
    logic         ring_full;

    cp_clock_gate u_gate_queue (
      .clk       (clk_fill),
      .enable    (rst | eligible[q] | flush[q] | carry_q),
      .scan_en   (scan_en),
      .gated_clk (clk_queue)
    );

    cp_clock_gate u_gate_slot (
      .clk       (clk_fill),
      .enable    (rst | eligible[q] | flush[q] | intake_hit[q] | drop_hit[q]),
      .scan_en   (scan_en),
      .gated_clk (clk_slot)
    );

    // Pointer and line address
    always_ff @(posedge clk_queue) begin
      if (rst) begin
        alloc_q <= '0;
      end else if (rise[q]) begin
        alloc_q <= '0;
      end else if (lane_redirect[q]) begin
        alloc_q <= lane_redirect_slot[q];
      end else if (grant[q]) begin
        alloc_q <= alloc_q + 7'd1;
      end
    end

    // The upper line address bits take the carry of the lower ones one cycle
    // after the grant. The queue cannot win the next cycle, because its
    // readiness is cleared for it, so the address is whole again before it
    // is used. This keeps the 43-bit increment out of one cycle.
    always_ff @(posedge clk_queue) begin
      if (rst) begin
        carry_q <= 1'b0;
      end else if (flush[q]) begin
        carry_q <= 1'b0;
      end else begin
        carry_q <= grant[q] & (&line_low_q);
      end
    end

    always_ff @(posedge clk_queue) begin
      if (rise[q]) begin
        line_low_q  <= queue_base[q][20:5];
        line_high_q <= queue_base[q][47:21];
      end else if (lane_redirect[q]) begin
        line_low_q  <= lane_redirect_addr[q][20:5];
        line_high_q <= lane_redirect_addr[q][47:21];
      end else begin
        if (grant[q]) begin
          line_low_q <= line_low_q + 16'd1;
        end
        if (carry_q) begin
          line_high_q <= line_high_q + 27'd1;
        end
      end
    end

    // Slot state, two bits per slot: pending_q set while a fill is
    // outstanding, and marked_q set on an outstanding slot when its fill is
    // stale and on an idle slot when it holds its fill.
    assign alloc_one = {64{grant[q]}} & (64'd1 << alloc_q[5:0]);
    assign fill_one  = {64{intake_hit[q]}} & (64'd1 << intake_tag_q[5:0]);
    assign drop_one  = {64{drop_hit[q]}} & (64'd1 << skid_tag_q[5:0]);

    always_ff @(posedge clk_slot) begin
      if (rst) begin
        pending_q <= '0;
        marked_q  <= '0;
      end else if (flush[q]) begin
        pending_q <= (pending_q & ~fill_one & ~drop_one) | alloc_one;
        marked_q  <= (pending_q & ~fill_one & ~drop_one) | alloc_one;
      end else begin
        pending_q <= (pending_q & ~fill_one & ~drop_one) | alloc_one;
        marked_q  <= ((marked_q ^ (pending_q & fill_one)) & ~alloc_one) & ~drop_one;
      end
    end

    // Request readiness, registered for the next cycle. A queue that issues,
    // is redirected or is enabled in this cycle waits one cycle, because its
    // pointer moves. lane_stop reaches the arbiter through this register
    // only, to keep the lanes' decode out of the arbiter path, so a queue may
    // still be granted in the cycle in which its lane stops. That request is
    // presented on the next edge, or, if it has to wait behind the presented
    // one, is withdrawn by skid_drop.
    assign ring_full     = 7'(alloc_q - lane_free_ptr[q]) >= 7'd64;
    assign ready_next[q] = queue_enable[q]
                         & ~lane_stop[q]
                         & ~flush[q]
                         & ~grant[q]
                         & ~ring_full
                         & ~pending_q[alloc_q[5:0]];

    assign grant_line[q]     = {43{grant[q]}} & {line_high_q, line_low_q};
    assign grant_slot[q]     = {6{grant[q]}} & alloc_q[5:0];
    assign slot_busy[q]      = pending_q;
    assign slot_marked[q]    = marked_q;
    assign ring_filled[q]    = ~pending_q & marked_q;
    assign ring_alloc_ptr[q] = alloc_q;
  end

  // --------------------------------------------------------------------------
  // Request selection, output register and skid register
  // --------------------------------------------------------------------------
  logic [47:5] issue_addr;
  logic [5:0]  issue_slot;
  logic [47:5] fetch_addr_q;
  logic [8:0]  fetch_tag_q;
  logic [47:5] skid_addr_q;
  logic        pop;

  always_comb begin
    issue_addr = '0;
    issue_slot = '0;
    for (int q = 0; q < 8; q++) begin
      issue_addr = issue_addr | grant_line[q];
      issue_slot = issue_slot | grant_slot[q];
    end
  end

  // fetch_ready arrives late, so it selects only between the skid register
  // and the new request, and never reaches the arbiter.
  assign pop = ~fetch_valid_q | fetch_ready;

  always_ff @(posedge clk_fill) begin
    if (rst) begin
      fetch_valid_q <= 1'b0;
      skid_valid_q  <= 1'b0;
    end else begin
      if (pop) begin
        fetch_valid_q <= (skid_valid_q & ~skid_drop) | issue;
      end
      if (skid_valid_q) begin
        skid_valid_q <= ~pop & ~skid_drop;
      end else begin
        skid_valid_q <= issue & ~pop;
      end
    end
  end

  always_ff @(posedge clk_fill) begin
    if (pop) begin
      if (skid_valid_q) begin
        fetch_addr_q <= skid_addr_q;
        fetch_tag_q  <= skid_tag_q;
      end else begin
        fetch_addr_q <= issue_addr;
        fetch_tag_q  <= {grant_queue, issue_slot};
      end
    end
    if (!skid_valid_q) begin
      skid_addr_q <= issue_addr;
      skid_tag_q  <= {grant_queue, issue_slot};
    end
  end

  // The domain counts as in reset from the edge on which the synchronized
  // reset rises, one edge before the synchronous reset acts, so the port
  // handshakes are masked with it directly.
  assign fetch_valid = fetch_valid_q & ~rst;
  assign fetch_addr  = fetch_addr_q;
  assign fetch_tag   = fetch_tag_q;

  // --------------------------------------------------------------------------
  // Queue tracking
  // --------------------------------------------------------------------------
  // A request issued in this cycle counts as outstanding at once, so BIST
  // never takes the fill port between an issue and its slot state.
  always_ff @(posedge clk_fill) begin
    if (rst) begin
      enable_q            <= '0;
      ready_q             <= '0;
      fills_outstanding_q <= 1'b0;
    end else begin
      enable_q            <= queue_enable;
      ready_q             <= ready_next;
      fills_outstanding_q <= (|slot_busy) | issue;
    end
  end

  assign fills_outstanding = fills_outstanding_q;

  // --------------------------------------------------------------------------
  // Fill intake
  // --------------------------------------------------------------------------
  assign fill_ready = ~rst & ~bist_active;

  always_ff @(posedge clk_intake) begin
    if (rst) begin
      intake_valid_q <= 1'b0;
    end else begin
      intake_valid_q <= fill_valid & ~bist_active;
    end
  end

  always_ff @(posedge clk_intake) begin
    intake_tag_q  <= fill_tag;
    intake_data_q <= fill_data;
  end

  // --------------------------------------------------------------------------
  // Tag check and ring write pipeline
  // --------------------------------------------------------------------------
  logic         intake_pending;
  logic         intake_marked;
  logic         intake_write;
  logic         intake_unexpected;
  logic [5:0]   wr_slot_q;
  logic [255:0] wr_data_q;
  logic [63:0]  intake_pending_row;
  logic [63:0]  intake_marked_row;

  assign intake_pending_row = slot_busy[intake_tag_q[8:6]];
  assign intake_marked_row  = slot_marked[intake_tag_q[8:6]];

  assign intake_pending    = intake_pending_row[intake_tag_q[5:0]];
  assign intake_marked     = intake_marked_row[intake_tag_q[5:0]];
  assign intake_write      = intake_valid_q & intake_pending & ~intake_marked;
  assign intake_unexpected = intake_valid_q & ~intake_pending;

  always_ff @(posedge clk_fill) begin
    if (rst) begin
      wr_en_q          <= '0;
      fill_tag_error_q <= 1'b0;
    end else begin
      wr_en_q <= {8{intake_write}} & (8'd1 << intake_tag_q[8:6]);
      if (intake_unexpected) begin
        fill_tag_error_q <= 1'b1;
      end else if (fill_tag_error_clear) begin
        fill_tag_error_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_write) begin
    wr_slot_q <= intake_tag_q[5:0];
    wr_data_q <= intake_data_q;
  end

  assign ring_wr_en     = wr_en_q;
  assign ring_wr_slot   = wr_slot_q;
  assign ring_wr_data   = wr_data_q;
  assign fill_tag_error = fill_tag_error_q;

endmodule
