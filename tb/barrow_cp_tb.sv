// ============================================================================
// barrow_cp_tb.sv  Self-checking top-level testbench of barrow_cp
// ============================================================================

`timescale 1ns/1ps

module barrow_cp_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [31:0] ID_VALUE      = 32'h4243_5001;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1B0C_0001;
  localparam real         REG_PERIOD    = 10.0;
  localparam real         TCK_PERIOD    = 40.0;
  localparam int          RESET_CYCLES  = 6;
  localparam longint      STALL_LIMIT   = 20000;

  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_ENGINE_STATUS   = 16'h0004;
  localparam logic [15:0] REG_DISPATCH_COUNT  = 16'h0010;
  localparam logic [15:0] REG_QUEUE           = 16'h0100;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;

  typedef struct packed {
    logic [255:0] beat0;
    logic [143:0] beat1;
  } descriptor_t;

  typedef struct packed {
    logic [8:0]   record;
    logic [5:0]   fence;
    logic [127:0] data;
  } argw_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         trst_n = 1'b1;

  logic         fetch_valid;
  logic         fetch_ready = 1'b0;
  logic [47:5]  fetch_addr;
  logic [8:0]   fetch_tag;

  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [8:0]   fill_tag = '0;
  logic [255:0] fill_data = '0;

  logic         argw_valid = 1'b0;
  logic         argw_ready;
  logic [8:0]   argw_addr = '0;
  logic [5:0]   argw_fence = '0;
  logic [127:0] argw_data = '0;

  logic         disp_valid;
  logic         disp_ready = 1'b0;
  logic         disp_last;
  logic [255:0] disp_data;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         tap_tdo_en;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  barrow_cp dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_addr  (fetch_addr),
    .fetch_tag   (fetch_tag),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_tag    (fill_tag),
    .fill_data   (fill_data),
    .argw_valid  (argw_valid),
    .argw_ready  (argw_ready),
    .argw_addr   (argw_addr),
    .argw_fence  (argw_fence),
    .argw_data   (argw_data),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_last   (disp_last),
    .disp_data   (disp_data),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .tck         (tck),
    .trst_n      (trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .tap_tdo_en  (tap_tdo_en),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings and failure
  // ==========================================================================
  string       test_name = "workload";
  int          seed = 1;
  real         core_period = 1.176;
  bit          failed = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // xorshift32, so that every simulator draws the same stream
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return (limit == 0) ? 0 : random_word() % limit;
  endfunction

  function automatic bit random_percent(input int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  bit tck_running = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // reg_clk is offset from core_clk, since the two are asynchronous
  initial begin
    #(3.3);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // tck runs only in the TAP runs; in mission use it is stopped with trst_n low
  always begin
    #(TCK_PERIOD / 2.0);
    tck = tck_running ? ~tck : 1'b0;
  end

  // ==========================================================================
  // Cycle count and reset windows
  // ==========================================================================
  // A process woken by a rising edge sees core_cycles before this edge, so the
  // number of the current edge is core_cycles + 1.
  longint core_cycles = 0;
  bit     checks_on = 1'b0;
  bit     reg_checks_on = 1'b0;

  // Copies of the reset synchronizers: a domain is in reset at an edge when
  // the second stage was set before it
  bit core_stage1 = 1'b1;
  bit core_stage2 = 1'b1;
  bit reg_stage1 = 1'b1;
  bit reg_stage2 = 1'b1;

  longint reset_window_start = 0;
  longint reset_window_end = 0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    core_stage1 <= ~rst_core_n;
    core_stage2 <= core_stage1;
    if (core_stage2 && !core_stage1) begin
      reset_window_end <= core_cycles + 1;
    end
    if (!core_stage2 && core_stage1) begin
      reset_window_start <= core_cycles + 1;
    end
    if (core_cycles == 3) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    reg_stage1 <= ~rst_reg_n;
    reg_stage2 <= reg_stage1;
  end

  function automatic longint edge_now();
    return core_cycles + 1;
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Port rules
  // ==========================================================================
  bit           bist_started = 1'b0;
  bit           fetch_stalled = 1'b0;
  logic [47:5]  fetch_addr_held;
  logic [8:0]   fetch_tag_held;

  function automatic string signal_names(input bit fill, input bit argw, input bit fetch, input bit disp);
    string names;
    names = "";
    if (fill) begin
      names = {names, " fill_ready"};
    end
    if (argw) begin
      names = {names, " argw_ready"};
    end
    if (fetch) begin
      names = {names, " fetch_valid"};
    end
    if (disp) begin
      names = {names, " disp_valid"};
    end
    return names.substr(1, names.len() - 1);
  endfunction

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (core_stage2) begin
        if (fill_ready !== 1'b0 || argw_ready !== 1'b0 || fetch_valid !== 1'b0 || disp_valid !== 1'b0) begin
          fail($sformatf("%s not low at edge %0d after rst_core_n fell, with the core domain in reset",
                         signal_names(fill_ready !== 1'b0, argw_ready !== 1'b0, fetch_valid !== 1'b0,
                                      disp_valid !== 1'b0),
                         core_cycles - reset_window_start + 3));
        end
      end else begin
        if (!bist_started && (fill_ready !== 1'b1 || argw_ready !== 1'b1)) begin
          fail($sformatf("%s not high in mission mode, in cycle %0d after the core reset window",
                         signal_names(fill_ready !== 1'b1, argw_ready !== 1'b1, 1'b0, 1'b0),
                         core_cycles - reset_window_end + 1));
        end
        if (fetch_stalled && (fetch_valid !== 1'b1 || fetch_addr !== fetch_addr_held
                              || fetch_tag !== fetch_tag_held)) begin
          fail("fetch request changed before L2 took it");
        end
      end
      if (!trst_n && tap_tdo_en !== 1'b0) begin
        fail("tap_tdo_en high while trst_n is low");
      end
    end
    fetch_stalled <= fetch_valid && !fetch_ready && !core_stage2;
    fetch_addr_held <= fetch_addr;
    fetch_tag_held <= fetch_tag;
  end

  always @(posedge reg_clk) begin
    if (reg_checks_on && reg_stage2 && reg_ack !== 1'b0) begin
      fail("reg_ack high while the register domain is in reset");
    end
  end

  always @(negedge trst_n) begin
    #1;
    if (checks_on && tap_tdo_en !== 1'b0) begin
      fail("tap_tdo_en still high 1 ns after trst_n fell");
    end
  end

  // ==========================================================================
  // Knobs of the current episode
  // ==========================================================================
  int unsigned knob_fetch_ready = 100;
  int unsigned knob_fill_min = 4;
  int unsigned knob_fill_max = 12;
  int unsigned knob_disp_ready = 100;
  int unsigned knob_write_gap = 0;

  // ==========================================================================
  // L2: request intake and fills in any order
  // ==========================================================================
  logic [255:0] l2_image [logic [42:0]];
  bit           l2_pending [512];
  logic [42:0]  l2_address [512];
  longint       l2_due [512];
  int           l2_list [$];
  bit           l2_hold = 1'b0;
  bit           fill_busy = 1'b0;
  bit           fill_stray = 1'b0;
  bit           stray_request = 1'b0;
  bit           stray_taken = 1'b0;

  bit           gate_on = 1'b0;
  logic [42:0]  gate_address = '0;
  bit           gate_seen = 1'b0;
  int           gate_tag = 0;
  longint       gate_edge = 0;
  bit           gate_done = 1'b0;

  typedef enum int {
    PARK_OFF,
    PARK_SEEK,
    PARK_HOLD
  } park_t;

  park_t        park = PARK_OFF;
  int           park_queue = 0;
  logic [8:0]   parked_tag = '0;
  logic [42:0]  parked_address = '0;

  function automatic logic [255:0] line_data(input logic [42:0] address);
    logic [255:0] data;
    if (l2_image.exists(address)) begin
      return l2_image[address];
    end
    // Lines outside every program hold a pattern that is never parsed
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = address[31:0] * 32'h9E37_79B9 + word * 32'h85EB_CA6B;
    end
    return data;
  endfunction

  function automatic void present_fill(input int tag);
    fill_valid <= 1'b1;
    fill_tag <= tag[8:0];
    fill_data <= line_data(l2_address[tag]);
    fill_busy = 1'b1;
    fill_stray = 1'b0;
  endfunction

  always @(posedge core_clk) begin
    longint edge_number;
    int     choice;
    int     due [$];
    edge_number = edge_now();
    due.delete();

    if (!rst_core_n) begin
      // L2 discards every request of this engine while the reset is low
      foreach (l2_list[index]) begin
        l2_pending[l2_list[index]] = 1'b0;
      end
      l2_list.delete();
      fill_valid <= 1'b0;
      fill_busy = 1'b0;
      fetch_ready <= random_percent(50);
    end else begin
      // Requests
      if (fetch_valid && fetch_ready) begin
        if (l2_pending[fetch_tag]) begin
          fail($sformatf("fetch tag %03h requested while its fill is outstanding", fetch_tag));
        end
        l2_pending[fetch_tag] = 1'b1;
        l2_address[fetch_tag] = fetch_addr;
        l2_due[fetch_tag] = edge_number + longint'(knob_fill_min)
                            + longint'(random_below(knob_fill_max - knob_fill_min + 1));
        l2_list.push_back(int'(fetch_tag));
        if (gate_on && fetch_addr == gate_address && !gate_seen) begin
          gate_seen = 1'b1;
          gate_tag = int'(fetch_tag);
        end
      end

      // Fill taken
      if (fill_valid && fill_ready) begin
        if (fill_stray) begin
          stray_taken = 1'b1;
        end else begin
          l2_pending[fill_tag] = 1'b0;
          foreach (l2_list[index]) begin
            if (l2_list[index] == int'(fill_tag)) begin
              l2_list.delete(index);
              break;
            end
          end
          if (gate_on && int'(fill_tag) == gate_tag && gate_seen) begin
            if (gate_edge != edge_number) begin
              fail("held WAIT line was not taken in its cycle");
            end
            gate_done = 1'b1;
          end
        end
        fill_valid <= 1'b0;
        fill_busy = 1'b0;
      end

      // Next fill
      if (!fill_busy) begin
        if (stray_request) begin
          stray_request = 1'b0;
          fill_valid <= 1'b1;
          fill_tag <= 9'h0AB;
          fill_data <= line_data(43'h7_0000_0000);
          fill_busy = 1'b1;
          fill_stray = 1'b1;
        end else if (gate_on && gate_edge == edge_number + 1) begin
          present_fill(gate_tag);
        end else if (!l2_hold) begin
          foreach (l2_list[index]) begin
            if (l2_due[l2_list[index]] <= edge_number
                && !(gate_on && l2_list[index] == gate_tag && gate_seen)) begin
              due.push_back(l2_list[index]);
            end
          end
          if (due.size() > 0) begin
            choice = due[random_below(due.size())];
            present_fill(choice);
          end
        end
      end
      fetch_ready <= random_percent(knob_fetch_ready);

      // Park: L2 takes every other request until one of park_queue is
      // presented, then holds fetch_ready low
      if (park == PARK_SEEK && fetch_valid && !fetch_ready && int'(fetch_tag[8:6]) == park_queue) begin
        park = PARK_HOLD;
        parked_tag = fetch_tag;
        parked_address = fetch_addr;
      end
      if (park == PARK_SEEK) begin
        fetch_ready <= !fetch_ready;
      end else if (park == PARK_HOLD) begin
        fetch_ready <= 1'b0;
      end
    end
  end

  function automatic bit l2_quiet();
    return l2_list.size() == 0 && !fill_busy;
  endfunction

  // ==========================================================================
  // Fetch requests after a queue stops
  // ==========================================================================
  // Once a queue is disabled or stops at END or in error, or a BIST run
  // starts, only the request that was presented at that moment may still be
  // presented. After a re-enable the queue's first request must be for its
  // Q_BASE line.
  typedef enum int {
    WATCH_OFF,
    WATCH_DISABLED,
    WATCH_STOPPED,
    WATCH_REBASED,
    WATCH_BIST
  } watch_t;

  watch_t       watch = WATCH_OFF;
  int           watch_queue = 0;
  logic [42:0]  watch_base = '0;
  longint       watch_edge = 0;
  bit           watch_rebase_seen = 1'b0;
  bit           parked_taken = 1'b0;
  bit           after_park_seen = 1'b0;

  task automatic park_fetch(input int queue);
    longint start;
    park_queue = queue;
    parked_taken = 1'b0;
    after_park_seen = 1'b0;
    park = PARK_SEEK;
    start = core_cycles;
    while (park != PARK_HOLD) begin
      @(posedge core_clk);
      if (core_cycles - start > 5000) begin
        fail($sformatf("no request of queue %0d presented for L2 to hold", queue));
      end
    end
  endtask

  always @(posedge core_clk) begin
    longint cycles;
    cycles = edge_now() - watch_edge;
    if (watch != WATCH_OFF && checks_on && !core_stage2 && fetch_valid) begin
      if (!parked_taken && fetch_tag == parked_tag && fetch_addr == parked_address) begin
        parked_taken = fetch_ready;
      end else begin
        if (!after_park_seen) begin
          after_park_seen = 1'b1;
          $display("  first request after the parked one: queue %0d, tag %03h, line %011h, cycle %0d",
                   fetch_tag[8:6], fetch_tag, fetch_addr, cycles);
        end
        case (watch)
          WATCH_BIST: begin
            fail($sformatf("request tag %03h line %011h presented %0d cycles after the BIST start",
                           fetch_tag, fetch_addr, cycles));
          end
          WATCH_DISABLED: begin
            if (int'(fetch_tag[8:6]) == watch_queue) begin
              fail($sformatf("queue %0d request tag %03h line %011h presented %0d cycles after its disable",
                             watch_queue, fetch_tag, fetch_addr, cycles));
            end
          end
          WATCH_STOPPED: begin
            if (int'(fetch_tag[8:6]) == watch_queue) begin
              fail($sformatf("queue %0d request tag %03h line %011h presented %0d cycles after Q_STATUS showed it stopped",
                             watch_queue, fetch_tag, fetch_addr, cycles));
            end
          end
          WATCH_REBASED: begin
            if (int'(fetch_tag[8:6]) == watch_queue && !watch_rebase_seen) begin
              if (fetch_addr != watch_base) begin
                fail($sformatf("queue %0d request tag %03h line %011h presented %0d cycles after its re-enable, before one for Q_BASE line %011h",
                               watch_queue, fetch_tag, fetch_addr, cycles, watch_base));
              end
              watch_rebase_seen = 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Argument writer
  // ==========================================================================
  typedef enum int {
    FROM_QUEUE,
    FROM_EXACT,
    FROM_HOLD
  } write_source_t;

  argw_t          write_queue [$];
  bit             write_busy = 1'b0;
  write_source_t  write_source = FROM_QUEUE;
  int             write_gap_left = 0;
  bit             write_hold = 1'b0;
  argw_t          exact_item [2];
  longint         exact_edge [2];
  int             exact_count = 0;
  int             exact_next = 0;

  function automatic void present_write(input argw_t item, input write_source_t source);
    argw_valid <= 1'b1;
    argw_addr <= item.record;
    argw_fence <= item.fence;
    argw_data <= item.data;
    write_busy = 1'b1;
    write_source = source;
  endfunction

  always @(posedge core_clk) begin
    longint edge_number;
    argw_t  held;
    edge_number = edge_now();

    if (argw_valid && argw_ready && write_busy) begin
      if (write_source == FROM_EXACT) begin
        if (exact_edge[exact_next] != edge_number) begin
          fail("timed argument write taken in the wrong cycle");
        end
        exact_next++;
      end else if (write_source == FROM_QUEUE) begin
        void'(write_queue.pop_front());
      end
      argw_valid <= 1'b0;
      write_busy = 1'b0;
      write_gap_left = random_below(knob_write_gap + 1);
    end else if (exact_next < exact_count && exact_edge[exact_next] == edge_number) begin
      fail("timed argument write not taken in its cycle");
    end

    if (write_hold) begin
      // Writes keep coming while the core enters reset, and the one at the
      // port when the reset begins is held there
      if (!write_busy) begin
        held.record = 9'h1F3;
        held.fence = 6'd9;
        held.data = {4{32'hC0DE_0000}};
        present_write(held, FROM_HOLD);
      end
    end else if (exact_next < exact_count) begin
      if (!write_busy && exact_edge[exact_next] == edge_number + 1) begin
        present_write(exact_item[exact_next], FROM_EXACT);
      end
    end else if (!write_busy && write_queue.size() > 0) begin
      if (write_gap_left > 0) begin
        write_gap_left--;
      end else begin
        present_write(write_queue[0], FROM_QUEUE);
      end
    end
  end

  // Returns at once when nothing is pending, so that a caller keeps its cycle
  task automatic writes_drain();
    int waited;
    waited = 0;
    if (bist_started) begin
      // The port stays closed until the next core reset
      return;
    end
    if (write_queue.size() == 0 && !write_busy && exact_next >= exact_count) begin
      return;
    end
    while (write_queue.size() > 0 || write_busy || exact_next < exact_count) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400000) begin
        fail("argument writes not taken");
      end
    end
    core_wait(2);
  endtask

  // The last write of a fence in cycle 0 and a probe of the same record in
  // cycle 5: a read in cycle 5 or earlier returns the write's data
  task automatic write_then_probe(input argw_t last, input argw_t probe, input longint first_edge,
                                  input bit with_probe);
    exact_item[0] = last;
    exact_edge[0] = first_edge;
    exact_item[1] = probe;
    exact_edge[1] = first_edge + 5;
    exact_next = 0;
    exact_count = with_probe ? 2 : 1;
    while (exact_next < exact_count) begin
      @(posedge core_clk);
    end
    exact_count = 0;
    exact_next = 0;
  endtask

  // ==========================================================================
  // Dispatcher
  // ==========================================================================
  descriptor_t  expected [8][$];
  descriptor_t  restarted [8][$];
  descriptor_t  leftover [8][$];
  int           leftover_sent [8];
  bit           leftover_due [8];
  int           received [8];
  int           episode_descriptors = 0;
  int           descriptors_since_reset = 0;
  logic [127:0] probe_values [$];
  bit           disp_force_low = 1'b0;
  bit           hold_until_enable = 1'b0;
  bit           cut_armed = 1'b0;
  bit           cut_ready = 1'b0;
  bit           have_beat0 = 1'b0;
  logic [255:0] beat0_data;
  bit           disp_stalled = 1'b0;
  logic [255:0] disp_data_held;
  logic         disp_last_held;
  longint       cut_descriptors = 0;
  int           measure_from = 0;
  int           measure_count = 0;
  longint       measure_start = 0;
  longint       measure_end = 0;
  realtime      measure_start_ns = 0.0;
  realtime      measure_end_ns = 0.0;

  function automatic void check_descriptor(input logic [255:0] beat0, input logic [255:0] beat1);
    int          queue;
    descriptor_t want;
    queue = int'(beat0[2:0]);

    // Descriptors of a stream cut by a disable may still leave ahead of the
    // re-enabled queue's new stream
    if (leftover[queue].size() > 0) begin
      if (beat0 == leftover[queue][0].beat0 && beat1[143:0] == leftover[queue][0].beat1) begin
        void'(leftover[queue].pop_front());
        leftover_sent[queue]++;
        return;
      end
      leftover[queue].delete();
    end

    if (expected[queue].size() == 0) begin
      fail($sformatf("unexpected descriptor from queue %0d (sequence %0d, record %03h)",
                     queue, beat1[143:128], beat0[24:16]));
      return;
    end
    want = expected[queue].pop_front();
    if (beat1[255:144] != '0) begin
      fail($sformatf("queue %0d descriptor beat 1 bits 255:144 not zero", queue));
    end
    if (beat0 != want.beat0 || beat1[143:0] != want.beat1) begin
      foreach (probe_values[index]) begin
        if (beat1[127:0] == probe_values[index]) begin
          fail($sformatf("queue %0d read the probe record: the 5-cycle fence bound was missed", queue));
        end
      end
      $display("  queue %0d descriptor %0d", queue, received[queue]);
      $display("  beat 0 expected %064h", want.beat0);
      $display("  beat 0 received %064h", beat0);
      $display("  beat 1 expected %036h", want.beat1);
      $display("  beat 1 received %036h", beat1[143:0]);
      fail($sformatf("queue %0d descriptor %0d differs from the model", queue, received[queue]));
    end
    received[queue]++;
  endfunction

  always @(posedge core_clk) begin
    longint edge_number;
    edge_number = edge_now();

    if (checks_on && core_stage2) begin
      // The engine is in reset, so a beat 0 without its beat 1 is dropped
      if (have_beat0) begin
        cut_descriptors++;
        have_beat0 = 1'b0;
      end
    end else if (checks_on) begin
      if (disp_stalled && (disp_valid !== 1'b1 || disp_data !== disp_data_held
                           || disp_last !== disp_last_held)) begin
        fail("dispatch beat changed while disp_ready was low");
      end
      if (disp_valid && disp_ready) begin
        if (!have_beat0) begin
          if (disp_last) begin
            fail("disp_last high on the first beat of a descriptor");
          end
          beat0_data = disp_data;
          have_beat0 = 1'b1;
          if (cut_armed) begin
            cut_ready = 1'b1;
          end
        end else begin
          if (!disp_last) begin
            fail("disp_last low on the second beat of a descriptor");
          end
          have_beat0 = 1'b0;
          check_descriptor(beat0_data, disp_data);
          episode_descriptors++;
          descriptors_since_reset++;
          if (measure_count > 0 && episode_descriptors == measure_from) begin
            measure_start = edge_number;
            measure_start_ns = $realtime;
          end
          if (measure_count > 0 && episode_descriptors == measure_from + measure_count) begin
            measure_end = edge_number;
            measure_end_ns = $realtime;
          end
        end
      end
    end
    disp_stalled <= disp_valid && !disp_ready && !core_stage2;
    disp_data_held <= disp_data;
    disp_last_held <= disp_last;

    if (disp_force_low || cut_ready) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= random_percent(knob_disp_ready);
    end
  end

  function automatic int expected_left();
    int total;
    total = 0;
    for (int queue = 0; queue < 8; queue++) begin
      total += expected[queue].size();
    end
    return total;
  endfunction

  // ==========================================================================
  // Register host
  // ==========================================================================
  // Host signals change 1 ns after the reg_clk edge that the host acts on.  A
  // change made by a task at the edge itself would be taken by the engine at
  // that same edge in Verilator.
  task automatic reg_drive(input bit request, input bit write, input logic [15:0] address,
                           input logic [31:0] data);
    #(1.0);
    reg_req = request;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic reg_release();
    #(1.0);
    reg_req = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    while (reg_ack) begin
      @(posedge reg_clk);
    end
    reg_drive(1'b1, write, address, data);
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no reg_ack for the access to %04h", address));
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_release();
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("reg_ack stays high after the access to %04h", address));
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== value) begin
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  function automatic logic [15:0] queue_register(input int queue, input int offset);
    return REG_QUEUE + 16'(16 * queue + offset);
  endfunction

  // Poll Q_STATUS until the queue shows a state
  task automatic wait_state(input int queue, input int state, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      reg_read(queue_register(queue, 12), status);
      polls++;
      if (polls > 200) begin
        fail($sformatf("queue %0d shows state %0d, never %0d", queue, status[2:0], state));
      end
    end while (int'(status[2:0]) != state);
  endtask

  // ==========================================================================
  // TAP host
  // ==========================================================================
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo, output bit tdo_enable);
    @(negedge tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tck);
    tdo = tap_tdo;
    tdo_enable = tap_tdo_en;
  endtask

  task automatic tap_idle(input int cycles);
    bit tdo;
    bit enable;
    repeat (cycles) begin
      tap_step(1'b0, 1'b0, tdo, enable);
      if (enable) begin
        fail("tap_tdo_en high in Run-Test/Idle");
      end
    end
  endtask

  task automatic tap_reset_by_tms();
    bit tdo;
    bit enable;
    repeat (5) begin
      tap_step(1'b1, 1'b0, tdo, enable);
    end
    tap_idle(1);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back, least
  // significant bit first.  With pause_at above 0 the scan rests in Pause
  // after that many bits and resumes through Exit2.
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          input int pause_at, output logic [63:0] data_out);
    bit tdo;
    bit enable;
    bit leave;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo, enable);
    if (instruction) begin
      tap_step(1'b1, 1'b0, tdo, enable);
    end
    tap_step(1'b0, 1'b0, tdo, enable);
    tap_step(1'b0, 1'b0, tdo, enable);
    for (int index = 0; index < length; index++) begin
      leave = (index == length - 1) || (index == pause_at - 1);
      tap_step(leave, data_in[index], tdo, enable);
      if (enable !== 1'b1) begin
        fail("tap_tdo_en low in a shift state");
      end
      data_out[index] = tdo;
      if (index == pause_at - 1 && index != length - 1) begin
        tap_step(1'b0, 1'b0, tdo, enable);
        repeat (2) begin
          tap_step(1'b0, 1'b0, tdo, enable);
          if (enable !== 1'b0) begin
            fail("tap_tdo_en high in a pause state");
          end
        end
        tap_step(1'b1, 1'b0, tdo, enable);
        tap_step(1'b0, 1'b0, tdo, enable);
      end
    end
    tap_step(1'b1, 1'b0, tdo, enable);
    tap_step(1'b0, 1'b0, tdo, enable);
  endtask

  task automatic tap_instruction(input logic [3:0] code, input int pause_at);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'h0, code}, pause_at, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %04b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(1'b0, length, data_in, 0, data_out);
  endtask

  task automatic tap_start();
    tck_running = 1'b1;
    #(3 * TCK_PERIOD);
    trst_n = 1'b1;
    tap_reset_by_tms();
  endtask

  task automatic tap_check_idcode();
    logic [63:0] data;
    tap_scan(1'b0, 32, 64'h0, 13, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %08h, expected %08h", data[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic tap_set_run(input bit run, output bit previous);
    logic [63:0] data;
    tap_instruction(IR_MBIST_CTRL, 0);
    tap_data(1, {63'h0, run}, data);
    previous = data[0];
  endtask

  task automatic tap_status(output logic [10:0] status);
    logic [63:0] data;
    tap_instruction(IR_MBIST_STATUS, 0);
    tap_data(11, 64'h0, data);
    status = data[10:0];
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The producer withdraws and discards its writes before rst_core_n rises
  task automatic withdraw_writes();
    write_hold = 1'b0;
    argw_valid <= 1'b0;
    write_queue.delete();
    write_busy = 1'b0;
    write_gap_left = 0;
    exact_count = 0;
    exact_next = 0;
    descriptors_since_reset = 0;
    bist_started = 1'b0;
  endtask

  // Hold rst_core_n low, then return in the last cycle of the reset window,
  // so that the caller can act in the first cycle after it
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    core_wait(cycles);
    withdraw_writes();
    @(posedge core_clk);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    while (!(core_stage2 && !core_stage1)) begin
      @(posedge core_clk);
    end
  endtask

  // Accesses at every port in the first cycle after a core reset
  task automatic first_core_accesses(input bit with_writes, input argw_t item);
    logic [31:0] data;
    disp_force_low = 1'b0;
    #(core_period / 4.0);
    if (with_writes) begin
      // Between edges, edge_now() is the number of the next edge
      exact_item[0] = item;
      exact_edge[0] = edge_now();
      exact_next = 0;
      exact_count = 1;
      present_write(item, FROM_EXACT);
      fill_valid <= 1'b1;
      fill_tag <= 9'h0AB;
      fill_data <= line_data(43'h7_0000_0000);
      fill_busy = 1'b1;
      fill_stray = 1'b1;
      stray_taken = 1'b0;
    end
    @(posedge core_clk);
    if (with_writes) begin
      if (!(fill_valid && fill_ready)) begin
        fail("fill not taken in the first cycle after a core reset");
      end
      @(posedge core_clk);
      exact_count = 0;
      exact_next = 0;
    end
    reg_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("first register read after a core reset gives %08h", data));
    end
  endtask

  // ==========================================================================
  // Episodes
  // ==========================================================================
  argw_t  pre_writes [$];
  argw_t  episode_writes [$];
  argw_t  probe_writes [$];
  int     enables [$];

  task automatic wait_descriptors(input bit partial, input int queue_limit, input int count_limit);
    longint last_seen;
    int     seen;
    last_seen = core_cycles;
    seen = episode_descriptors;
    forever begin
      if (!partial && expected_left() == 0) begin
        break;
      end
      if (partial && queue_limit < 8 && received[queue_limit] >= count_limit) begin
        break;
      end
      if (partial && queue_limit == 8 && episode_descriptors >= count_limit) begin
        break;
      end
      @(posedge core_clk);
      if (episode_descriptors != seen) begin
        seen = episode_descriptors;
        last_seen = core_cycles;
      end else if (core_cycles - last_seen > STALL_LIMIT) begin
        for (int queue = 0; queue < 8; queue++) begin
          if (expected[queue].size() > 0) begin
            $display("  queue %0d still expects %0d descriptors", queue, expected[queue].size());
          end
        end
        fail($sformatf("no descriptor for %0d cycles", STALL_LIMIT));
      end
    end
  endtask

  task automatic enable_queues();
    foreach (enables[index]) begin
      reg_write(queue_register(enables[index], 8), 32'h1);
    end
    if (hold_until_enable) begin
      hold_until_enable = 1'b0;
      disp_force_low = 1'b0;
    end
  endtask

  task automatic push_writes(input argw_t items [$]);
    foreach (items[index]) begin
      write_queue.push_back(items[index]);
    end
  endtask

  task automatic drop_expected();
    for (int queue = 0; queue < 8; queue++) begin
      expected[queue].delete();
    end
  endtask

  task automatic run_episode(input string line);
    string       keyword;
    string       name;
    int          first;
    int          second;
    logic [42:0] address;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [10:0] bist_status;
    bit          previous;
    argw_t       last;
    longint      start;
    string       word;

    void'($sscanf(line, "%s %s", keyword, name));
    if (!hold_until_enable) begin
      disp_force_low = 1'b0;
    end
    episode_descriptors = 0;
    for (int queue = 0; queue < 8; queue++) begin
      received[queue] = 0;
    end
    probe_values.delete();
    foreach (probe_writes[index]) begin
      probe_values.push_back(probe_writes[index].data);
    end

    // Records before the queues start
    writes_drain();
    push_writes(pre_writes);
    writes_drain();

    case (name)
      "plain", "workload": begin
        if (name == "workload") begin
          void'($sscanf(line, "%s %s %d %d", keyword, name, first, second));
          measure_from = first;
          measure_count = second;
        end
        push_writes(episode_writes);
        enable_queues();
        wait_descriptors(1'b0, 0, 0);
        writes_drain();
        if (name == "workload") begin
          if (measure_end == 0) begin
            fail("workload too short to measure");
          end
          first = int'((longint'(measure_count) * 1000) / (measure_end - measure_start));
          $display("FIGURE dispatches_per_kcycle %0d", first);
          $display("FIGURE workload_start_ns %0d", longint'(measure_start_ns));
          $display("FIGURE workload_end_ns %0d", longint'(measure_end_ns));
          $display("measured %0d dispatches in %0d cycles", measure_count, measure_end - measure_start);
          if (first < 500) begin
            fail($sformatf("sustained rate %0d dispatches per 1000 cycles is below 500", first));
          end
          measure_count = 0;
        end
      end

      // Queues wait; the last write comes in cycle 0 and its probe in cycle 5
      "wake": begin
        void'($sscanf(line, "%s %s %d", keyword, name, first));
        enable_queues();
        for (int queue = 0; queue < 8; queue++) begin
          if (first[queue]) begin
            wait_state(queue, 2, status);
            if (status[21:16] !== episode_writes[0].fence) begin
              fail($sformatf("queue %0d waits on fence %0d, expected %0d", queue, status[21:16],
                             episode_writes[0].fence));
            end
          end
        end
        last = episode_writes.pop_back();
        push_writes(episode_writes);
        writes_drain();
        reg_expect(REG_ENGINE_STATUS, {24'h0, first[7:0]}, {24'h0, first[7:0]});
        write_then_probe(last, probe_writes[0], edge_now() + 3, 1'b1);
        wait_descriptors(1'b0, 0, 0);
      end

      // The WAIT line is held back; the last write follows its fill
      "sweep": begin
        void'($sscanf(line, "%s %s %d %h %d", keyword, name, first, address, second));
        gate_on = 1'b1;
        gate_seen = 1'b0;
        gate_done = 1'b0;
        gate_address = address;
        gate_edge = 0;
        enable_queues();
        start = core_cycles;
        while (!gate_seen || l2_list.size() != 1 || fill_busy) begin
          @(posedge core_clk);
          if (core_cycles - start > 5000) begin
            fail("WAIT line never requested");
          end
        end
        core_wait(8);
        gate_edge = edge_now() + 2;
        last = episode_writes.pop_back();
        write_then_probe(last, last, gate_edge + longint'(second), 1'b0);
        if (!gate_done) begin
          fail("held WAIT line not delivered");
        end
        gate_on = 1'b0;
        wait_descriptors(1'b0, 0, 0);
      end

      // One queue waits while its partner fills a stalled dispatch port
      "partner": begin
        void'($sscanf(line, "%s %s %d %d", keyword, name, first, second));
        disp_force_low = 1'b1;
        enable_queues();
        wait_state(first, 2, status);
        core_wait(120);
        last = episode_writes.pop_back();
        write_then_probe(last, probe_writes[0], edge_now() + 3, 1'b1);
        core_wait(30);
        if (episode_descriptors != 0) begin
          fail("descriptor sent while disp_ready was low");
        end
        disp_force_low = 1'b0;
        wait_descriptors(1'b0, 0, 0);
      end

      // L2 holds the fills, then the base moves while the queue waits
      "rebase": begin
        void'($sscanf(line, "%s %s %d %h %h", keyword, name, first, low, high));
        l2_hold = 1'b1;
        enable_queues();
        core_wait(40);
        reg_expect(REG_ENGINE_STATUS, 32'h0000_02FF, 32'h0000_0200 | (32'h1 << first));
        l2_hold = 1'b0;
        wait_state(first, 2, status);
        reg_write(queue_register(first, 0), low);
        reg_write(queue_register(first, 4), high);
        push_writes(episode_writes);
        wait_descriptors(1'b0, 0, 0);
        start = core_cycles;
        while (!l2_quiet()) begin
          @(posedge core_clk);
          if (core_cycles - start > 20000) begin
            fail("fills still outstanding");
          end
        end
        core_wait(8);
        reg_expect(REG_ENGINE_STATUS, 32'h0000_0200, 32'h0);
      end

      // A core reset between the beats of a descriptor
      "cut_core": begin
        void'($sscanf(line, "%s %s %d", keyword, name, first));
        push_writes(episode_writes);
        enable_queues();
        wait_descriptors(1'b1, 8, first);
        cut_ready = 1'b0;
        cut_armed = 1'b1;
        while (!cut_ready) begin
          @(posedge core_clk);
        end
        cut_armed = 1'b0;
        write_hold = 1'b1;
        @(posedge core_clk);
        #(core_period / 4.0);
        rst_core_n = 1'b0;
        core_wait(RESET_CYCLES);
        if (cut_descriptors == 0) begin
          fail("the cut descriptor was not dropped");
        end
        if (!argw_valid) begin
          fail("no write held at the port through the reset");
        end
        cut_ready = 1'b0;
        withdraw_writes();
        core_wait(2);
        #(core_period / 4.0);
        rst_core_n = 1'b1;
        drop_expected();
        while (!(core_stage2 && !core_stage1)) begin
          @(posedge core_clk);
        end
      end

      // L2 holds every fill until the rings are full, and the core is reset
      // with all of them outstanding
      "cut_l2_reset": begin
        l2_hold = 1'b1;
        push_writes(episode_writes);
        enable_queues();
        core_wait(600);
        if (l2_quiet()) begin
          fail("no fill outstanding before the core reset");
        end
        core_reset(RESET_CYCLES);
        l2_hold = 1'b0;
        drop_expected();
      end

      // BIST through the TAP in mid-traffic. L2 holds its fills across the
      // start, and both ports must stay open until every fill has returned.
      "cut_bist": begin
        void'($sscanf(line, "%s %s %d", keyword, name, first));
        push_writes(episode_writes);
        enable_queues();
        wait_descriptors(1'b1, 8, first);
        l2_hold = 1'b1;
        fork
          begin
            repeat (6000) begin
              @(posedge core_clk);
              if (fill_ready !== 1'b1 || argw_ready !== 1'b1) begin
                fail("a port closed at the BIST start while fills were outstanding");
              end
            end
            if (l2_quiet()) begin
              fail("no fill outstanding at the BIST start");
            end
            l2_hold = 1'b0;
          end
        join_none
        run_bist();
        drop_expected();
      end

      // The run bit is cleared while BIST still waits for the fills that L2
      // holds. The run stops with done low once they are in, and the ports
      // stay closed until a core reset.
      "cut_drain": begin
        void'($sscanf(line, "%s %s %d", keyword, name, first));
        push_writes(episode_writes);
        enable_queues();
        wait_descriptors(1'b1, 8, first);
        l2_hold = 1'b1;
        fork
          while (l2_hold) begin
            @(posedge core_clk);
            if (l2_hold && (fill_ready !== 1'b1 || argw_ready !== 1'b1)) begin
              fail("a port closed at the BIST start while fills were outstanding");
            end
          end
        join_none
        core_wait(100);
        if (l2_quiet()) begin
          fail("no fill outstanding at the BIST start");
        end
        if (!tck_running) begin
          tap_start();
        end
        tap_set_run(1'b0, previous);
        bist_started = 1'b1;
        tap_set_run(1'b1, previous);
        tap_set_run(1'b0, previous);
        if (previous !== 1'b1) begin
          fail("MBIST_CTRL does not capture the run bit");
        end
        l2_hold = 1'b0;
        start = core_cycles;
        while (fill_ready || argw_ready) begin
          @(posedge core_clk);
          if (core_cycles - start > 20000) begin
            fail("the ports stay open after a BIST start");
          end
        end
        core_wait(4000);
        tap_status(bist_status);
        if (bist_status[0] !== 1'b0) begin
          fail("BIST stopped while draining reports done");
        end
        if (fill_ready || argw_ready) begin
          fail("traffic resumed after a stopped BIST run without a core reset");
        end
        drop_expected();
      end

      // Descriptors stay in the engine behind a stalled dispatch port, and the
      // script disables and re-enables the queue before they leave
      "cut_hold": begin
        disp_force_low = 1'b1;
        push_writes(episode_writes);
        enable_queues();
        hold_until_enable = 1'b1;
        core_wait(200);
        if (!disp_valid) begin
          fail("no descriptor at the stalled dispatch port");
        end
        for (int queue = 0; queue < 8; queue++) begin
          leftover[queue] = expected[queue];
          leftover_sent[queue] = 0;
          leftover_due[queue] = expected[queue].size() > 0;
          expected[queue].delete();
        end
      end

      // One queue's enable cleared in mid-stream
      "cut_disable": begin
        void'($sscanf(line, "%s %s %d %d", keyword, name, first, second));
        push_writes(episode_writes);
        enable_queues();
        wait_descriptors(1'b1, first, second);
        reg_write(queue_register(first, 8), 32'h0);
        second = received[first];
        core_wait(300);
        if (received[first] > second + 1) begin
          fail($sformatf("queue %0d sent %0d descriptors after its enable was cleared", first,
                         received[first] - second));
        end
        drop_expected();
      end

      // L2 holds a request of the partner queue, so that one of this queue
      // waits behind it. The queue is then disabled, or disabled and enabled
      // again at a new base, or a BIST run starts, and L2 takes requests
      // again 200 cycles later.
      "cut_park": begin
        void'($sscanf(line, "%s %s %d %d %s %h %h", keyword, name, first, second, word, low, high));
        push_writes(episode_writes);
        enable_queues();
        if (word == "bist") begin
          if (!tck_running) begin
            tap_start();
          end
          tap_set_run(1'b0, previous);
        end
        wait_descriptors(1'b1, first, second);
        park_fetch(first ^ 1);
        $display("  L2 holds queue %0d request tag %03h line %011h after %0d descriptors of queue %0d, then %s",
                 first ^ 1, parked_tag, parked_address, received[first], first, word);
        core_wait(40);

        if (word == "bist") begin
          bist_started = 1'b1;
          tap_set_run(1'b1, previous);
          watch = WATCH_BIST;
        end else begin
          reg_write(queue_register(first, 8), 32'h0);
          watch_queue = first;
          watch = WATCH_DISABLED;
        end
        watch_edge = edge_now();
        if (word == "rebase") begin
          reg_write(queue_register(first, 0), low);
          reg_write(queue_register(first, 4), high);
          reg_write(queue_register(first, 8), 32'h1);
          leftover[first] = expected[first];
          expected[first] = restarted[first];
          restarted[first].delete();
          watch_base = {high[15:0], low[31:5]};
          watch_rebase_seen = 1'b0;
          watch_edge = edge_now();
          watch = WATCH_REBASED;
        end
        core_wait(200);
        park = PARK_OFF;

        if (word == "bist") begin
          // The ports close once the parked request's fill is in
          start = core_cycles;
          while (fill_ready || argw_ready) begin
            @(posedge core_clk);
            if (core_cycles - start > 20000) begin
              fail("fill_ready and argw_ready still high 20000 cycles after L2 took requests again");
            end
          end
          if (!l2_quiet()) begin
            fail("BIST took the ports with a fill outstanding");
          end
          bist_finish(bist_status);
          drop_expected();
        end else begin
          if (word == "disable") begin
            core_wait(300);
            expected[first].delete();
          end
          wait_descriptors(1'b0, 0, 0);
          if (word == "rebase" && !watch_rebase_seen) begin
            fail($sformatf("queue %0d sent no request for its new base", first));
          end
          start = core_cycles;
          while (!l2_quiet()) begin
            @(posedge core_clk);
            if (core_cycles - start > 20000) begin
              fail("fills still outstanding");
            end
          end
          core_wait(8);
          reg_expect(REG_ENGINE_STATUS, 32'h0000_0200, 32'h0);
        end
        watch = WATCH_OFF;
        leftover[first].delete();
      end

      // L2 holds a request of this queue late in its program, so that the
      // next one waits behind it, until Q_STATUS shows the queue stopped at
      // END or in error, and takes requests again 100 cycles later.
      "park_stop": begin
        void'($sscanf(line, "%s %s %d %d", keyword, name, first, second));
        push_writes(episode_writes);
        enable_queues();
        wait_descriptors(1'b1, first, second);
        park_fetch(first);
        $display("  L2 holds queue %0d request tag %03h line %011h after %0d descriptors",
                 first, parked_tag, parked_address, received[first]);
        watch_queue = first;
        watch_edge = edge_now();
        watch = WATCH_STOPPED;
        start = core_cycles;
        do begin
          reg_read(queue_register(first, 12), status);
          if (core_cycles - start > 20000) begin
            fail($sformatf("queue %0d shows state %0d 20000 cycles after L2 held its request, not stopped",
                           first, status[2:0]));
          end
        end while (status[2:0] != 3'd3 && status[2:0] != 3'd4);
        watch_edge = edge_now();
        core_wait(100);
        park = PARK_OFF;
        wait_descriptors(1'b0, 0, 0);
        start = core_cycles;
        while (!l2_quiet()) begin
          @(posedge core_clk);
          if (core_cycles - start > 20000) begin
            fail("fills still outstanding");
          end
        end
        core_wait(8);
        reg_expect(REG_ENGINE_STATUS, 32'h0000_0200, 32'h0);
        if (!parked_taken) begin
          fail($sformatf("L2 never took the held request tag %03h", parked_tag));
        end
        watch = WATCH_OFF;
      end

      "reset_reg": begin
        void'($sscanf(line, "%s %s %h %h %h", keyword, name, first, low, high));
        push_writes(episode_writes);
        enable_queues();
        register_resets(16'(first), low, high);
        wait_descriptors(1'b0, 0, 0);
      end

      "reset_tap": begin
        push_writes(episode_writes);
        enable_queues();
        tap_resets();
        wait_descriptors(1'b0, 0, 0);
      end

      default: begin
        fail($sformatf("unknown scenario %s", name));
      end
    endcase

    if (name != "cut_core") begin
      writes_drain();
      core_wait(100);
    end
    if (expected_left() != 0) begin
      fail("descriptors missing at the end of the episode");
    end

    // A descriptor held at the stalled port when its queue restarted is
    // still sent, ahead of the new stream
    if (name != "cut_hold") begin
      for (int queue = 0; queue < 8; queue++) begin
        if (leftover_due[queue] && leftover_sent[queue] == 0) begin
          fail($sformatf("queue %0d dropped the descriptors of its old stream at the re-enable", queue));
        end
        leftover_due[queue] = 1'b0;
      end
    end
    pre_writes.delete();
    episode_writes.delete();
    probe_writes.delete();
    enables.delete();
    probe_values.delete();
  endtask

  // ==========================================================================
  // Register-domain reset
  // ==========================================================================
  task automatic reg_reset_pulse();
    #(REG_PERIOD / 3.0);
    rst_reg_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(REG_PERIOD / 3.0);
    rst_reg_n = 1'b1;
    while (!(reg_stage2 && !reg_stage1)) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic register_resets(input logic [15:0] address, input logic [31:0] old_value,
                                 input logic [31:0] new_value);
    logic [31:0] data;

    // A write cut by the reset may or may not take effect
    @(posedge reg_clk);
    reg_drive(1'b1, 1'b1, address, new_value);
    @(posedge reg_clk);
    reg_reset_pulse_with_drop();
    reg_read(address, data);
    if (data !== old_value && data !== new_value) begin
      fail($sformatf("register %04h reads %08h after a register reset, neither %08h nor %08h", address,
                     data, old_value, new_value));
    end

    // A request held high through the reset is not taken until it falls
    @(posedge reg_clk);
    reg_drive(1'b1, 1'b0, REG_ID, 32'h0);
    @(posedge reg_clk);
    reg_reset_pulse();
    repeat (30) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0) begin
        fail("request held through a register reset was taken before it fell");
      end
    end
    reg_release();
    @(posedge reg_clk);
    reg_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h after a register reset", data));
    end
  endtask

  // The host lowers reg_req during the reset and raises a read in the first
  // cycle after it
  task automatic reg_reset_pulse_with_drop();
    int waited;
    #(REG_PERIOD / 3.0);
    rst_reg_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    reg_release();
    repeat (RESET_CYCLES - 2) @(posedge reg_clk);
    #(REG_PERIOD / 3.0);
    rst_reg_n = 1'b1;
    while (!(reg_stage2 && !reg_stage1)) begin
      @(posedge reg_clk);
    end
    reg_drive(1'b1, 1'b0, REG_ID, 32'h0);
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 4000) begin
        fail("first register access after a register reset not acknowledged");
      end
    end while (reg_ack !== 1'b1);
    if (reg_rdata !== ID_VALUE) begin
      fail($sformatf("first read after a register reset gives %08h", reg_rdata));
    end
    reg_release();
    while (reg_ack) begin
      @(posedge reg_clk);
    end
  endtask

  // ==========================================================================
  // Register accesses against a core reset
  // ==========================================================================
  realtime reg_ack_rise = 0.0;

  always @(posedge reg_ack) begin
    reg_ack_rise = $realtime;
  end

  // One access raised 1 ns after a reg_clk edge, with rst_core_n falling
  // offset ns after reg_req rises and held low for cycles core_clk cycles.
  // With twice set, the core is already in reset when reg_req rises and
  // leaves it four reg_clk cycles later, and offset counts from that rise.
  task automatic reset_trial(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input bit twice, input real offset, input int cycles,
                             output logic [31:0] read_data, output realtime raised, output realtime fall,
                             output realtime ack, output realtime leave);
    int waited;
    if (twice) begin
      @(posedge core_clk);
      #(core_period / 4.0);
      rst_core_n = 1'b0;
      while (!core_stage2) begin
        @(posedge core_clk);
      end
    end
    @(posedge reg_clk);
    reg_drive(1'b1, write, address, data);
    raised = $realtime;

    fork
      begin
        if (twice) begin
          repeat (4) @(posedge reg_clk);
          withdraw_writes();
          #(1.0);
          rst_core_n = 1'b1;
        end
        #(offset);
        rst_core_n = 1'b0;
        fall = $realtime;
        core_wait(cycles);
        withdraw_writes();
        #(core_period / 4.0);
        rst_core_n = 1'b1;
        while (!(core_stage2 && !core_stage1)) begin
          @(posedge core_clk);
        end
        leave = $realtime + core_period;
      end
      begin
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (waited > 4000) begin
            fail($sformatf("no reg_ack for the access to %04h", address));
          end
        end while (reg_ack !== 1'b1);
        ack = reg_ack_rise;
        read_data = reg_rdata;
        reg_release();
        while (reg_ack !== 1'b0) begin
          @(posedge reg_clk);
        end
      end
    join
  endtask

  // Accesses swept against a core reset. An access whose reg_ack rose before
  // rst_core_n fell was performed before the reset, so a write is then
  // cleared by it and a read returns the value held. One that the reset met
  // first is performed once after the reset and acknowledged after it, so a
  // write then holds and a read returns the cleared value. A reset that falls
  // within three core_clk cycles of reg_ack may count either way.
  task automatic reset_sweep(input bit write, input bit twice, input logic [15:0] address,
                             input logic [31:0] value, input logic [31:0] cleared, input real first,
                             input real step, input int trials, input int cycles);
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] result;
    logic [31:0] want;
    logic [31:0] other;
    realtime     raised;
    realtime     fall;
    realtime     ack;
    realtime     leave;
    real         offset;
    bit          reset_first;
    bit          close;
    bit          early_ack;
    bit          wrong;
    string       sweep;
    string       verdict;
    int          failures;
    int          resets_first;
    int          close_count;

    sweep = write ? $sformatf("write of %04h", address) : $sformatf("read of %04h", address);
    if (twice) begin
      sweep = $sformatf("%s raised in reset, second reset of %0d cycles", sweep, cycles);
    end
    failures = 0;
    resets_first = 0;
    close_count = 0;
    for (int trial = 0; trial < trials; trial++) begin
      offset = first + step * trial;
      data = write ? value ^ (32'(trial) << 5) : 32'h0;
      if (!write) begin
        // The read data register is left holding another register's value,
        // so that a read answered from stale data shows
        reg_write(address, value);
        reg_read(REG_DISPATCH_COUNT, read_data);
      end

      // Ten reg_clk periods are about 8.5 core_clk periods, so an odd reg_clk
      // edge moves the phase between the clocks by half a core_clk cycle
      repeat (trial % 2) @(posedge reg_clk);
      reset_trial(write, address, data, twice, offset, cycles, read_data, raised, fall, ack, leave);
      if (write) begin
        reg_read(address, result);
      end else begin
        result = read_data;
      end

      reset_first = fall < ack;
      if (write) begin
        want = reset_first ? data : cleared;
        other = reset_first ? cleared : data;
      end else begin
        want = reset_first ? cleared : value;
        other = reset_first ? value : cleared;
      end
      close = ack - fall < 3.0 * core_period && fall - ack < 3.0 * core_period;
      early_ack = reset_first && !close && ack <= leave;
      wrong = close ? (result !== want && result !== other) : (result !== want || early_ack);
      resets_first += reset_first;
      close_count += close;
      failures += wrong;

      verdict = write ? $sformatf("read back %08h, expected %08h", result, want)
                      : $sformatf("returned %08h, expected %08h", result, want);
      if (close) begin
        verdict = $sformatf("%s or %08h, since the reset fell within three cycles of reg_ack", verdict, other);
      end else if (early_ack) begin
        verdict = {verdict, ", and reg_ack only after the core left reset"};
      end
      if (wrong) begin
        verdict = {verdict, "  WRONG"};
      end
      if (wrong || close) begin
        $display("  %s, trial %0d: reg_req rose at %0.2f ns, then rst_core_n fell at +%0.2f, the core left reset at +%0.2f and reg_ack rose at +%0.2f ns; %s",
                 sweep, trial, raised, fall - raised, leave - raised, ack - raised, verdict);
      end
    end
    $display("%s against a core reset: %0d trials, %0d with the reset before reg_ack, %0d within three cycles of it, %0d wrong",
             sweep, trials, resets_first, close_count, failures);
    if (failures > 0) begin
      fail($sformatf("%0d of %0d trials of the %s went wrong", failures, trials, sweep));
    end
  endtask

  // Accesses raised while the core is in reset, which then ends with no
  // second reset. rst_core_n rises hold ns after reg_req, moved to a quarter
  // period after the next core_clk edge. A request that reaches cp_regs
  // inside the reset is answered first without the performed flag, and the
  // port must then issue it again rather than raise reg_ack.
  task automatic held_sweep(input bit write, input logic [15:0] address, input logic [31:0] value,
                            input real first, input real step, input int trials);
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] result;
    logic [31:0] want;
    realtime     raised;
    realtime     fall;
    realtime     leave;
    realtime     ack;
    real         hold;
    bit          early_ack;
    bit          wrong;
    int          waited;
    int          failures;
    string       sweep;
    string       verdict;

    sweep = write ? $sformatf("write of %04h", address) : $sformatf("read of %04h", address);
    sweep = {sweep, " raised in a core reset"};
    failures = 0;
    for (int trial = 0; trial < trials; trial++) begin
      hold = first + step * trial;
      data = write ? value ^ (32'(trial) << 5) : 32'h0;
      want = write ? data : value;

      // Read data register left holding DISPATCH_COUNT
      if (!write) begin
        reg_read(REG_DISPATCH_COUNT, read_data);
      end

      // Reset of at least four core_clk cycles before reg_req rises
      @(posedge core_clk);
      #(core_period / 4.0);
      rst_core_n = 1'b0;
      fall = $realtime;
      core_wait(4);
      @(posedge reg_clk);
      reg_drive(1'b1, write, address, data);
      raised = $realtime;

      // Release without a second reset
      #(hold);
      withdraw_writes();
      @(posedge core_clk);
      #(core_period / 4.0);
      rst_core_n = 1'b1;
      while (!(core_stage2 && !core_stage1)) begin
        @(posedge core_clk);
      end
      leave = $realtime + core_period;

      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(posedge reg_clk);
        waited++;
        if (waited > 4000) begin
          fail($sformatf("no reg_ack for the %s, trial %0d", sweep, trial));
        end
      end
      ack = reg_ack_rise;
      read_data = reg_rdata;
      reg_release();
      while (reg_ack !== 1'b0) begin
        @(posedge reg_clk);
      end
      if (write) begin
        reg_read(address, result);
      end else begin
        result = read_data;
      end

      early_ack = ack < leave;
      wrong = result !== want || early_ack;
      failures += wrong;
      if (wrong) begin
        verdict = write ? $sformatf("read back %08h, expected %08h", result, want)
                        : $sformatf("returned %08h, expected %08h", result, want);
        if (early_ack) begin
          verdict = {verdict, ", and reg_ack rose before the core left reset"};
        end
        $display("  %s, trial %0d: rst_core_n fell at %0.2f ns, reg_req rose at +%0.2f, the core left reset at +%0.2f and reg_ack rose at +%0.2f ns; %s  WRONG",
                 sweep, trial, fall, raised - fall, leave - fall, ack - fall, verdict);
      end
    end
    $display("%s: %0d trials, %0d wrong", sweep, trials, failures);
    if (failures > 0) begin
      fail($sformatf("%0d of %0d trials of the %s went wrong", failures, trials, sweep));
    end
  endtask

  // ==========================================================================
  // TAP reset
  // ==========================================================================
  task automatic tap_resets();
    bit          tdo;
    bit          enable;
    bit          previous;

    tap_start();
    tap_check_idcode();
    tap_set_run(1'b0, previous);
    if (previous !== 1'b0) begin
      fail("MBIST_CTRL run bit set after the TAP reset");
    end

    // trst_n in the middle of a BYPASS shift
    tap_instruction(IR_BYPASS, 0);
    tap_step(1'b1, 1'b0, tdo, enable);
    tap_step(1'b0, 1'b0, tdo, enable);
    tap_step(1'b0, 1'b0, tdo, enable);
    repeat (5) begin
      tap_step(1'b0, 1'b1, tdo, enable);
    end
    #(TCK_PERIOD / 4.0);
    trst_n = 1'b0;
    #(TCK_PERIOD * 3.0);
    if (tap_tdo_en !== 1'b0) begin
      fail("tap_tdo_en high during trst_n");
    end
    @(negedge tck);
    trst_n = 1'b1;
    // The first rising edge with tap_tms low leaves Test-Logic-Reset
    tap_tms <= 1'b0;
    @(posedge tck);
    tap_check_idcode();

    tap_instruction(IR_IDCODE, 0);
    tap_check_idcode();

    // Test-Logic-Reset by TMS also selects IDCODE
    tap_instruction(IR_BYPASS, 2);
    tap_reset_by_tms();
    tap_check_idcode();
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  // Macros that the SRAM models of this run make faulty (+ram_fault=2,5,9),
  // whose fail bits BIST must set, and no others
  logic [9:0] faulty_macros = '0;

  task automatic read_ram_faults();
    string list;
    int    value;
    bit    digits;
    if (!$value$plusargs("ram_fault=%s", list)) begin
      return;
    end
    value = 0;
    digits = 1'b0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (!digits || value > 9) begin
          fail($sformatf("+ram_fault=%s is not a list of macro numbers 0 to 9", list));
        end
        faulty_macros[value] = 1'b1;
        value = 0;
        digits = 1'b0;
      end else begin
        value = 10 * value + int'(list[index]) - int'("0");
        digits = 1'b1;
      end
    end
    $display("SRAM models with a stuck read bit: macros %010b", faulty_macros);
  endtask

  task automatic check_fail_bits(input logic [10:0] status);
    if (status[10:1] !== faulty_macros) begin
      for (int macro = 0; macro < 10; macro++) begin
        if (status[macro + 1] !== faulty_macros[macro] && faulty_macros[macro]) begin
          $display("  macro %0d has a fault but passed", macro);
        end else if (status[macro + 1] !== faulty_macros[macro]) begin
          $display("  macro %0d failed", macro);
        end
      end
      fail($sformatf("BIST fail bits %010b, the faulty macros are %010b", status[10:1], faulty_macros));
    end
  endtask

  // The run bit is cleared and set, and MBIST_STATUS is read until done
  task automatic run_bist();
    logic [10:0] status;
    bit          previous;
    int          polls;

    if (!tck_running) begin
      tap_start();
      tap_check_idcode();
    end
    tap_set_run(1'b0, previous);
    bist_started = 1'b1;
    tap_set_run(1'b1, previous);
    if (previous !== 1'b0) begin
      fail("MBIST_CTRL does not capture the cleared run bit");
    end

    // Traffic stops once the outstanding fills are in
    polls = 0;
    while (fill_ready || argw_ready) begin
      @(posedge core_clk);
      polls++;
      if (polls > 20000) begin
        fail("fill_ready and argw_ready still high after BIST start");
      end
    end
    reg_expect(REG_ENGINE_STATUS, 32'h0000_0100, 32'h0000_0100);

    // A run lasts about 3,200 cycles, far longer than the first status scan
    polls = 0;
    do begin
      tap_status(status);
      if (polls == 0 && status[0] !== 1'b0) begin
        fail("MBIST_STATUS shows done before the new run can have ended");
      end
      polls++;
      if (polls > 100) begin
        fail("BIST done never set");
      end
    end while (!status[0]);
    check_fail_bits(status);
    if (!failed) begin
      $display("BIST done, fail bits %010b as expected", status[10:1]);
    end
    if (fill_ready || argw_ready) begin
      fail("traffic resumed after BIST without a core reset");
    end
    tap_status(status);
    if (status !== {faulty_macros, 1'b1}) begin
      fail($sformatf("MBIST_STATUS changed after done: %03h", status));
    end
  endtask

  // After done, a run bit left at 1 starts nothing; a new run needs it
  // cleared and set again
  task automatic bist_again();
    logic [10:0] status;
    core_wait(5000);
    tap_status(status);
    if (status !== {faulty_macros, 1'b1}) begin
      fail($sformatf("MBIST_STATUS reads %03h with the run bit held at 1 after done", status));
    end
    run_bist();
  endtask

  // Scan test holds the TAP in Test-Logic-Reset. An MBIST_CTRL load that
  // sets the run bit is walked through while scan_mode is high, and nothing
  // may shift, the run bit must stay clear and BIST must not start.
  task automatic scan_mode_tap();
    logic [19:0] tms_steps;
    logic [19:0] tdi_steps;
    bit          tdo;
    bit          enable;
    bit          previous;

    if (!tck_running) begin
      tap_start();
    end
    @(negedge tck);
    scan_mode = 1'b1;

    // Bit 0 is the first step: Run-Test/Idle, Shift-IR with 1000, Update-IR,
    // Shift-DR with 1, Update-DR and Run-Test/Idle
    tms_steps = 20'b0000_1100_1011_0000_0110;
    tdi_steps = 20'b0000_0100_0001_0000_0000;
    for (int index = 0; index < 20; index++) begin
      tap_step(tms_steps[index], tdi_steps[index], tdo, enable);
      if (enable !== 1'b0 || tdo !== 1'b0) begin
        fail("the TAP shifted while scan_mode was high");
      end
    end
    repeat (4) begin
      tap_step(1'b0, 1'b0, tdo, enable);
    end
    core_wait(200);
    if (fill_ready !== 1'b1) begin
      fail("BIST started from a TAP held by scan_mode");
    end

    // Released, the TAP leaves Test-Logic-Reset with IDCODE selected
    @(negedge tck);
    scan_mode = 1'b0;
    tap_idle(1);
    tap_check_idcode();
    tap_set_run(1'b0, previous);
    if (previous !== 1'b0) begin
      fail("run bit set through a TAP held by scan_mode");
    end
    reg_expect(REG_ENGINE_STATUS, 32'h0000_0100, 32'h0);
  endtask

  // Capture followed at once by Exit1 shifts nothing, so Update-IR loads
  // the captured 0001 and selects IDCODE, and Update-DR changes nothing
  task automatic tap_no_shift();
    logic [5:0] ir_steps;
    logic [4:0] dr_steps;
    bit         tdo;
    bit         enable;

    if (!tck_running) begin
      tap_start();
    end
    tap_instruction(IR_BYPASS, 0);

    // Bit 0 is the first step, from Run-Test/Idle back to it
    ir_steps = 6'b01_1011;
    dr_steps = 5'b0_1101;
    for (int index = 0; index < 6; index++) begin
      tap_step(ir_steps[index], 1'b1, tdo, enable);
      if (enable !== 1'b0) begin
        fail("tap_tdo_en high in an instruction scan without Shift-IR");
      end
    end
    for (int index = 0; index < 5; index++) begin
      tap_step(dr_steps[index], 1'b1, tdo, enable);
      if (enable !== 1'b0) begin
        fail("tap_tdo_en high in a data scan without Shift-DR");
      end
    end
    tap_check_idcode();
  endtask

  task automatic bist_stop(input string how);
    logic [10:0] status;
    bit          previous;
    int          polls;

    if (!tck_running) begin
      tap_start();
    end
    tap_set_run(1'b0, previous);
    bist_started = 1'b1;
    tap_set_run(1'b1, previous);
    polls = 0;
    while (fill_ready) begin
      @(posedge core_clk);
      polls++;
      if (polls > 20000) begin
        fail("BIST did not start");
      end
    end
    core_wait(300);
    if (how == "trst") begin
      @(negedge tck);
      trst_n = 1'b0;
      #(TCK_PERIOD * 2.0);
      @(negedge tck);
      trst_n = 1'b1;
      tap_tms <= 1'b0;
      @(posedge tck);
    end else if (how == "core") begin
      // The run bit stays 1 through the reset and must not restart the run
      core_reset(RESET_CYCLES);
      first_core_accesses(1'b0, '0);
    end else begin
      tap_set_run(1'b0, previous);
      if (previous !== 1'b1) begin
        fail("MBIST_CTRL does not capture the run bit");
      end
    end
    core_wait(6000);
    tap_status(status);
    if (how == "core" && status !== '0) begin
      fail($sformatf("MBIST_STATUS reads %03h after a core reset stopped the run", status));
    end
    if (status[0] !== 1'b0) begin
      fail($sformatf("BIST stopped by %s still reports done", how));
    end
    if (how != "core" && (fill_ready || argw_ready)) begin
      fail("traffic resumed after a stopped BIST run without a core reset");
    end
  endtask

  task automatic bist_idle();
    logic [10:0] status;
    tap_status(status);
    if (status !== '0) begin
      fail($sformatf("MBIST_STATUS reads %03h after the core reset", status));
    end
    core_wait(4000);
    reg_expect(REG_ENGINE_STATUS, 32'h0000_0100, 32'h0);
  endtask

  // MBIST_STATUS is polled until done, and the fail bits are checked
  task automatic bist_finish(output logic [10:0] status);
    int polls;
    polls = 0;
    do begin
      tap_status(status);
      polls++;
      if (polls > 100) begin
        fail("BIST done never set");
      end
    end while (!status[0]);
    check_fail_bits(status);
    if (fill_ready || argw_ready) begin
      fail("traffic resumed after BIST without a core reset");
    end
  endtask

  // Each trial ends a run with done, then scans MBIST_STATUS while rst_core_n
  // falls offset ns after the rising edge of tck into Select-DR-Scan, two
  // rising edges before the capture. The scan may return the status of the
  // run or 0, never done with other fail bits.
  task automatic bist_status_reset(input real first, input real step, input int trials);
    logic [63:0] data;
    logic [10:0] status;
    real         offset;
    int          failures;

    failures = 0;
    for (int trial = 0; trial < trials; trial++) begin
      offset = first + step * trial;
      run_bist();
      tap_instruction(IR_MBIST_STATUS, 0);
      fork
        begin
          #(TCK_PERIOD + offset);
          rst_core_n = 1'b0;
          core_wait(RESET_CYCLES);
          withdraw_writes();
          #(core_period / 4.0);
          rst_core_n = 1'b1;
          while (!(core_stage2 && !core_stage1)) begin
            @(posedge core_clk);
          end
        end
        tap_data(11, 64'h0, data);
      join
      status = data[10:0];
      if (status !== {faulty_macros, 1'b1} && status !== '0) begin
        failures++;
      end
      $display("  trial %0d: rst_core_n fell %0.1f ns after the rising edge of tck into Select-DR-Scan, MBIST_STATUS %03h%s",
               trial, offset, status,
               (status === {faulty_macros, 1'b1} || status === '0) ? ""
               : $sformatf("  WRONG, expected %03h or 000", {faulty_macros, 1'b1}));

      tap_status(status);
      if (status !== '0) begin
        fail($sformatf("MBIST_STATUS reads %03h after the core reset of trial %0d", status, trial));
      end
    end
    if (failures > 0) begin
      fail($sformatf("%0d of %0d MBIST_STATUS scans across a core reset showed done with the wrong fail bits",
                     failures, trials));
    end
  endtask

  // A 1 is shifted into MBIST_CTRL and the TAP passes Exit1-DR into
  // Update-DR. The run starts from the falling edge of tck in Update-DR, so
  // the ports must close within limit core_clk cycles of that edge, whether
  // tck stops at 0 there or runs on.
  task automatic run_at_update(input bit stop, input int limit);
    logic [10:0] status;
    bit          tdo;
    bit          enable;
    bit          previous;
    int          cycles;
    string       clock;

    clock = "running";
    if (stop) begin
      clock = "stopped at 0";
    end
    if (!tck_running) begin
      tap_start();
    end else begin
      tap_reset_by_tms();
    end
    tap_set_run(1'b0, previous);
    bist_started = 1'b1;

    // Select-DR-Scan, Capture-DR, Shift-DR, the 1 with Exit1-DR, Update-DR
    tap_instruction(IR_MBIST_CTRL, 0);
    tap_step(1'b1, 1'b0, tdo, enable);
    tap_step(1'b0, 1'b0, tdo, enable);
    tap_step(1'b0, 1'b0, tdo, enable);
    tap_step(1'b1, 1'b1, tdo, enable);
    tap_step(1'b1, 1'b0, tdo, enable);
    @(negedge tck);
    if (stop) begin
      tck_running = 1'b0;
    end
    tap_tms <= 1'b0;

    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
      #(core_period / 4.0);
    end while ((fill_ready || argw_ready) && cycles < 2000);
    if (fill_ready || argw_ready) begin
      fail($sformatf("fill_ready and argw_ready still high %0d core_clk cycles after the falling edge of tck in Update-DR, with tck %s",
                     cycles, clock));
    end else if (cycles > limit) begin
      fail($sformatf("fill_ready and argw_ready fell %0d core_clk cycles after the falling edge of tck in Update-DR, with tck %s, limit %0d",
                     cycles, clock, limit));
    end else begin
      $display("run bit set at Update-DR with tck %s: fill_ready and argw_ready low %0d core_clk cycles after the falling edge",
               clock, cycles);
    end

    // The run goes on with tck stopped
    if (stop) begin
      core_wait(4000);
      tck_running = 1'b1;
    end
    bist_finish(status);
    tap_set_run(1'b0, previous);
    if (previous !== 1'b1) begin
      fail("MBIST_CTRL does not capture the run bit set at Update-DR");
    end
  endtask

  // BYPASS delays TDI by one bit after capturing 0; an unused code selects it
  task automatic bypass_check();
    logic [63:0] data;
    logic [15:0] pattern;
    pattern = 16'hB3C5;
    for (int code = 0; code < 2; code++) begin
      tap_instruction(code == 0 ? IR_BYPASS : 4'b0101, code == 0 ? 0 : 3);
      tap_scan(1'b0, 17, {48'h0, pattern}, 9, data);
      if (data[0] !== 1'b0 || data[16:1] !== pattern[15:0]) begin
        fail($sformatf("BYPASS shifted %05h for %04h", data[16:0], pattern));
      end
    end
  endtask

  // ==========================================================================
  // Timed restarts
  // ==========================================================================
  // A queue restarted from the same head must send its first fetch request
  // in the same cycle whatever stopped it. A loop left active by an error
  // would hand the fetch its loop start as the free pointer for one cycle
  // and move that request. The first restart of each queue sets the count.
  int restart_cycles [8] = '{default: -1};

  task automatic restart_queue(input int queue, input int state, input int error);
    logic [31:0] status;
    real         phase;
    longint      start;
    longint      first_edge;
    int          cycles;
    int          waited;

    // Quiet engine and register port
    start = core_cycles;
    while (!l2_quiet() || fetch_valid) begin
      @(posedge core_clk);
      if (core_cycles - start > 20000) begin
        fail("fills still outstanding before a restart");
      end
    end
    repeat (20) @(posedge reg_clk);

    // The reg_clk edge that takes the write is kept a quarter period or more
    // from every core_clk rising edge, where the request's synchronizer
    // could take it in either cycle
    do begin
      @(posedge reg_clk);
      phase = ($realtime + REG_PERIOD) / core_period;
      phase = phase - $floor(phase);
    end while (phase > 0.25 && phase < 0.75);
    reg_drive(1'b1, 1'b1, queue_register(queue, 8), 32'h1);
    @(posedge reg_clk);

    fork
      begin
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (waited > 4000) begin
            fail($sformatf("no reg_ack for the restart of queue %0d", queue));
          end
        end while (reg_ack !== 1'b1);
        reg_release();
        while (reg_ack !== 1'b0) begin
          @(posedge reg_clk);
        end
      end
      begin
        @(posedge core_clk);
        first_edge = edge_now();
        while (fetch_valid !== 1'b1 || int'(fetch_tag[8:6]) != queue) begin
          @(posedge core_clk);
          if (edge_now() - first_edge > 2000) begin
            fail($sformatf("queue %0d sent no fetch request after its restart", queue));
          end
        end
        cycles = int'(edge_now() - first_edge);
      end
    join

    $display("queue %0d restarted, first fetch request in cycle %0d after the write", queue, cycles);
    if (restart_cycles[queue] < 0) begin
      restart_cycles[queue] = cycles;
    end else if (cycles != restart_cycles[queue]) begin
      fail($sformatf("queue %0d sent its first fetch request in cycle %0d of this restart, %0d before",
                     queue, cycles, restart_cycles[queue]));
    end

    // Stopped again, then disabled
    wait_state(queue, state, status);
    if (state == 4 && int'(status[7:4]) != error) begin
      fail($sformatf("queue %0d stopped with error %0d, expected %0d", queue, status[7:4], error));
    end
    start = core_cycles;
    while (!l2_quiet()) begin
      @(posedge core_clk);
      if (core_cycles - start > 20000) begin
        fail("fills still outstanding after a restart");
      end
    end
    reg_write(queue_register(queue, 8), 32'h0);
    wait_state(queue, 0, status);
  endtask

  // ==========================================================================
  // Actions
  // ==========================================================================
  task automatic action(input string line);
    string       keyword;
    string       name;
    string       word;
    int          first;
    int          second;
    int          third;
    logic [31:0] data;
    logic [127:0] record;
    argw_t       item;
    longint      start;
    string       clock;
    logic [31:0] cleared;
    real         early;
    real         step;

    void'($sscanf(line, "%s %s", keyword, name));
    case (name)
      "first_access": begin
        void'($sscanf(line, "%s %s %h %d %h", keyword, name, first, second, record));
        item.record = 9'(first);
        item.fence = 6'(second);
        item.data = record;
        first_core_accesses(1'b1, item);
      end

      "reset_core": begin
        core_reset(RESET_CYCLES);
        first_core_accesses(1'b0, item);
      end

      // The write is acknowledged, then the core is reset before the host
      // lowers reg_req
      "reset_core_acked": begin
        void'($sscanf(line, "%s %s %h %h", keyword, name, first, data));
        @(posedge reg_clk);
        reg_drive(1'b1, 1'b1, 16'(first), data);
        do begin
          @(posedge reg_clk);
        end while (reg_ack !== 1'b1);
        #(1.0);
        rst_core_n = 1'b0;
        @(posedge reg_clk);
        reg_release();
        core_wait(RESET_CYCLES);
        withdraw_writes();
        #(core_period / 4.0);
        rst_core_n = 1'b1;
        start = core_cycles;
        while (reg_ack !== 1'b0) begin
          @(posedge reg_clk);
          if (core_cycles - start > 20000) begin
            fail("reg_ack stays high after a core reset");
          end
        end
      end

      // The core is reset while the write is in flight; it is performed once
      // after the reset
      "reset_core_pending": begin
        void'($sscanf(line, "%s %s %h %h", keyword, name, first, data));
        @(posedge reg_clk);
        reg_drive(1'b1, 1'b1, 16'(first), data);
        rst_core_n = 1'b0;
        core_wait(40);
        if (reg_ack !== 1'b0) begin
          fail("register access acknowledged while the core was in reset");
        end
        withdraw_writes();
        #(core_period / 4.0);
        rst_core_n = 1'b1;
        start = core_cycles;
        do begin
          @(posedge reg_clk);
          if (core_cycles - start > 20000) begin
            fail("register write in flight at a core reset never acknowledged");
          end
        end while (reg_ack !== 1'b1);
        reg_release();
        while (reg_ack !== 1'b0) begin
          @(posedge reg_clk);
        end
      end

      "stray_fill": begin
        start = core_cycles;
        while (!l2_quiet()) begin
          @(posedge core_clk);
          if (core_cycles - start > 20000) begin
            fail("fills still outstanding");
          end
        end
        core_wait(4);
        stray_taken = 1'b0;
        stray_request = 1'b1;
        core_wait(4);
        if (!stray_taken) begin
          fail("fill with an unknown tag not taken");
        end
      end

      "argw_burst": begin
        void'($sscanf(line, "%s %s %h %d %d", keyword, name, first, second, third));
        knob_write_gap = 0;
        for (int index = 0; index < third; index++) begin
          item.record = 9'(first);
          item.fence = 6'(second);
          item.data = 128'(index);
          write_queue.push_back(item);
          while (write_queue.size() > 64) begin
            @(posedge core_clk);
          end
        end
        writes_drain();
      end

      "reset_access": begin
        void'($sscanf(line, "%s %s %s %s %h %h %h %f %f %d %d", keyword, name, word, clock, first, data, cleared,
                      early, step, second, third));
        reset_sweep(word == "write", clock == "twice", 16'(first), data, cleared, early, step, second, third);
        core_reset(RESET_CYCLES);
      end

      "held_access": begin
        void'($sscanf(line, "%s %s %s %h %h %f %f %d", keyword, name, word, first, data, early, step, second));
        held_sweep(word == "write", 16'(first), data, early, step, second);
        core_reset(RESET_CYCLES);
      end

      "bist_status_reset": begin
        void'($sscanf(line, "%s %s %f %f %d", keyword, name, early, step, second));
        bist_status_reset(early, step, second);
      end

      "run_at_update": begin
        void'($sscanf(line, "%s %s %s %d", keyword, name, word, second));
        run_at_update(word == "stopped", second);
      end

      "bist": begin
        run_bist();
      end

      "bist_again": begin
        bist_again();
      end

      "bist_idle": begin
        bist_idle();
      end

      "bist_stop": begin
        void'($sscanf(line, "%s %s %s", keyword, name, word));
        bist_stop(word);
      end

      "bypass": begin
        bypass_check();
      end

      "scan_mode": begin
        scan_mode_tap();
      end

      "tap_no_shift": begin
        tap_no_shift();
      end

      "restart": begin
        void'($sscanf(line, "%s %s %d %d %d", keyword, name, first, second, third));
        restart_queue(first, second, third);
      end

      "idle": begin
        void'($sscanf(line, "%s %s %d", keyword, name, first));
        start = core_cycles;
        while (!l2_quiet() || write_busy || disp_valid) begin
          @(posedge core_clk);
          if (core_cycles - start > 20000) begin
            fail("engine never went quiet");
          end
        end
        core_wait(200);
        $display("FIGURE idle_start_ns %0d", longint'($realtime));
        repeat (int'(real'(first) / core_period)) begin
          @(posedge core_clk);
          if (fetch_valid || disp_valid || fill_valid || argw_valid || reg_ack) begin
            fail("activity at a port of the idle engine");
          end
        end
        $display("FIGURE idle_end_ns %0d", longint'($realtime));
      end

      default: begin
        fail($sformatf("unknown action %s", name));
      end
    endcase
  endtask

  // ==========================================================================
  // Case script
  // ==========================================================================
  task automatic run_case(input string path);
    int           handle;
    string        line;
    string        keyword;
    int           queue;
    int           state;
    int           error;
    int           fence;
    logic [42:0]  address;
    logic [255:0] wide;
    logic [255:0] beat0;
    logic [143:0] beat1;
    logic [31:0]  mask;
    logic [31:0]  value;
    logic [31:0]  status;
    argw_t        item;
    string        go_line;
    int           knobs [5];

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open case file %s", path));
    end
    while ($fgets(line, handle) > 0) begin
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      if (keyword == "" || keyword == "#") begin
        continue;
      end
      if (keyword != "argw" && keyword != "line") begin
        writes_drain();
      end
      case (keyword)
        "line": begin
          void'($sscanf(line, "%s %h %h", keyword, address, wide));
          l2_image[address] = wide;
        end
        "regwrite": begin
          void'($sscanf(line, "%s %h %h", keyword, address, value));
          reg_write(address[15:0], value);
        end
        "regread": begin
          void'($sscanf(line, "%s %h %h %h", keyword, address, mask, value));
          reg_expect(address[15:0], mask, value);
        end
        "argw": begin
          void'($sscanf(line, "%s %h %d %h", keyword, address, fence, wide));
          item.record = address[8:0];
          item.fence = 6'(fence);
          item.data = wide[127:0];
          write_queue.push_back(item);
        end
        "episode": begin
          void'($sscanf(line, "%s %d %d %d %d %d", keyword, knobs[0], knobs[1], knobs[2], knobs[3],
                        knobs[4]));
          knob_fetch_ready = knobs[0];
          knob_fill_min = knobs[1];
          knob_fill_max = knobs[2];
          knob_disp_ready = knobs[3];
          knob_write_gap = knobs[4];
        end
        "base": begin
          void'($sscanf(line, "%s %d %h", keyword, queue, address));
          reg_write(queue_register(queue, 0), {address[26:0], 5'b0});
          reg_write(queue_register(queue, 4), {16'h0, address[42:27]});
        end
        "prewrite", "write", "probe": begin
          void'($sscanf(line, "%s %h %d %h", keyword, address, fence, wide));
          item.record = address[8:0];
          item.fence = 6'(fence);
          item.data = wide[127:0];
          if (keyword == "prewrite") begin
            pre_writes.push_back(item);
          end else if (keyword == "write") begin
            episode_writes.push_back(item);
          end else begin
            probe_writes.push_back(item);
          end
        end
        "enable": begin
          void'($sscanf(line, "%s %d", keyword, queue));
          enables.push_back(queue);
        end
        "go": begin
          go_line = line;
        end
        "expect": begin
          void'($sscanf(line, "%s %d %h %h", keyword, queue, beat0, beat1));
          expected[queue].push_back({beat0, beat1});
        end
        "restart": begin
          void'($sscanf(line, "%s %d %h %h", keyword, queue, beat0, beat1));
          restarted[queue].push_back({beat0, beat1});
        end
        "expected": begin
          run_episode(go_line);
        end
        "status": begin
          void'($sscanf(line, "%s %d %d %d %d", keyword, queue, state, error, fence));
          wait_state(queue, state, status);
          if (state == 4 && int'(status[7:4]) != error) begin
            fail($sformatf("queue %0d stopped with error %0d, expected %0d", queue, status[7:4], error));
          end
          if (state == 2 && int'(status[21:16]) != fence) begin
            fail($sformatf("queue %0d waits on fence %0d, expected %0d", queue, status[21:16], fence));
          end
        end
        "dcount": begin
          void'($sscanf(line, "%s %h", keyword, value));
          reg_read(REG_DISPATCH_COUNT, status);
          if (status !== value) begin
            fail($sformatf("DISPATCH_COUNT reads %0d, the model gives %0d", status, value));
          end
          if (int'(status) != descriptors_since_reset) begin
            fail($sformatf("DISPATCH_COUNT reads %0d, the dispatcher took %0d", status,
                           descriptors_since_reset));
          end
        end
        "do": begin
          action(line);
        end
        default: begin
          fail($sformatf("unknown line in %s: %s", path, line));
        end
      endcase
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    string names [$];
    string path;
    int    from;

    // +test=A,B runs the cases one after the other
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    from = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        names.push_back(test_name.substr(from, index - 1));
        from = index + 1;
      end
    end
    read_ram_faults();

    // Power-up: every domain in reset for longer than four cycles of its clock.
    // trst_n falls after time 0, so that its asynchronous reset acts in
    // simulation from any starting state.
    #(1.0);
    trst_n = 1'b0;
    #(5 * REG_PERIOD);
    @(posedge core_clk);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    #(REG_PERIOD / 3.0);
    rst_reg_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_checks_on = 1'b1;
    core_wait(4);

    foreach (names[index]) begin
      path = (names[index] == "random") ? $sformatf("tests/cases/random_%0d.case", seed)
                                        : $sformatf("tests/cases/%s.case", names[index]);
      $display("test %s, seed %0d, case %s", names[index], seed, path);
      run_case(path);

      writes_drain();
      core_wait(200);
      if (expected_left() != 0) begin
        fail("descriptors expected but never sent");
      end
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: the run took longer than 400 us");
  end

endmodule
