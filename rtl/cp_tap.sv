// ============================================================================
// cp_tap.sv  IEEE 1149.1 TAP controller with BIST registers
// ============================================================================

module cp_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,
  output logic       tap_tdo_en,

  output logic       bist_run,
  input  logic       bist_done_sync,
  input  logic [9:0] bist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1B0C_0001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  ir_q;
  logic [3:0]  ir_shift_q;
  logic [31:0] dr_shift_q;
  logic        run_q;
  logic        tdo_q;
  logic        tdo_en_q;

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  // TAP group: asynchronous reset from trst_n, left out of the scan chains
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
    end
  end

  // The instruction and the run bit are updated on the falling edge of tck
  // in Update-IR and Update-DR, as IEEE 1149.1 has it, so a tck stopped at 0
  // after that edge still applies them.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  // One shift register serves every data register. Its length follows the
  // instruction, so TDI enters at the top bit of the selected register.
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic [31:0] dr_capture;
  logic [31:0] dr_shift_right;
  logic [31:0] dr_shifted;

  assign select_idcode = ir_q == IR_IDCODE;
  assign select_ctrl   = ir_q == IR_MBIST_CTRL;
  assign select_status = ir_q == IR_MBIST_STATUS;

  // The fail bits are core_clk flops that hold still once done is seen, so
  // they are taken only when the synchronized done is high.
  always_comb begin
    dr_capture = '0;
    if (select_idcode) begin
      dr_capture = IDCODE_VALUE;
    end
    if (select_ctrl) begin
      dr_capture[0] = run_q;
    end
    if (select_status) begin
      dr_capture[10:0] = {bist_fail & {10{bist_done_sync}}, bist_done_sync};
    end
  end

  assign dr_shift_right = {tap_tdi, dr_shift_q[31:1]};

  always_comb begin
    dr_shifted = dr_shift_right;
    if (select_status) begin
      dr_shifted[10] = tap_tdi;
    end
    if (!select_idcode && !select_status) begin
      dr_shifted[0] = tap_tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // Run bit
  // It feeds the core_clk synchronizer with no logic in between.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      run_q <= 1'b0;
    end else if (state_q == UPDATE_DR && select_ctrl) begin
      run_q <= dr_shift_q[0];
    end
  end

  assign bist_run = run_q;

  // --------------------------------------------------------------------------
  // TDO on the falling edge
  // --------------------------------------------------------------------------
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q    <= ((state_q == SHIFT_IR) & ir_shift_q[0]) | ((state_q == SHIFT_DR) & dr_shift_q[0]);
      tdo_en_q <= (state_q == SHIFT_IR) | (state_q == SHIFT_DR);
    end
  end

  assign tap_tdo    = tdo_q;
  assign tap_tdo_en = tdo_en_q;

endmodule
