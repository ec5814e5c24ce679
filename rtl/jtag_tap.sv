// ============================================================================
// jtag_tap.sv : IEEE 1149.1 TAP with MBIST data registers
// ============================================================================

module jtag_tap (
  input  logic        tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        scan_en,

  output logic        mbist_run,
  output logic        mbist_port,
  output logic [3:0]  mbist_macro,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic        mbist_busy,
  input  logic [8:0]  mbist_fail_addr,
  input  logic [3:0]  mbist_last_macro
);

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;

  localparam logic [31:0] IDCODE_VALUE   = 32'h0564_6001;

  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift_q <= '0;
    end else begin
      case (state_q)
        CAPTURE_IR: ir_shift_q <= IR_CAPTURE;
        SHIFT_IR:   ir_shift_q <= {jtag_tdi, ir_shift_q[3:1]};
        default:    ;
      endcase
    end
  end

  // Update stage on the falling edge, so that a new instruction is in effect within Update-IR
  always_ff @(negedge tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_q <= IR_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: ir_q <= IR_IDCODE;
        UPDATE_IR:        ir_q <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  logic select_idcode;
  logic select_ctrl;
  logic select_status;

  assign select_idcode = (ir_q == IR_IDCODE);
  assign select_ctrl   = (ir_q == IR_MBIST_CTRL);
  assign select_status = (ir_q == IR_MBIST_STATUS);

  // --------------------------------------------------------------------------
  // MBIST result, clk to tck
  // --------------------------------------------------------------------------

  // fail, address and macro are held by the engine while done is set, and
  // done rises only after they settle.
  logic done_sync;
  logic busy_sync;

  sync_bit u_sync_done (
    .clk   (tck),
    .rst_n (jtag_trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  sync_bit u_sync_busy (
    .clk   (tck),
    .rst_n (jtag_trst_n),
    .d     (mbist_busy),
    .q     (busy_sync)
  );

  logic [15:0] status_value;

  assign status_value = {mbist_last_macro, mbist_fail_addr, busy_sync, mbist_fail & done_sync, done_sync};

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  logic [31:0] dr_shift_q;
  logic        dr_enable;
  logic        dr_gclk;
  logic        ctrl_run_q;
  logic        ctrl_port_q;
  logic [3:0]  ctrl_macro_q;

  assign dr_enable = (state_q == CAPTURE_DR) | (state_q == SHIFT_DR);

  clock_gate u_cg_dr (
    .clk     (tck),
    .enable  (dr_enable),
    .scan_en (scan_en),
    .gclk    (dr_gclk)
  );

  // Each register is shifted at its own length, so TDI enters at its top bit
  always_ff @(posedge dr_gclk) begin
    if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift_q <= IDCODE_VALUE;
      end else if (select_ctrl) begin
        dr_shift_q <= {24'd0, 2'b00, ctrl_macro_q, ctrl_port_q, ctrl_run_q};
      end else if (select_status) begin
        dr_shift_q <= {16'd0, status_value};
      end else begin
        dr_shift_q <= '0;
      end
    end else begin
      if (select_idcode) begin
        dr_shift_q <= {jtag_tdi, dr_shift_q[31:1]};
      end else if (select_ctrl) begin
        dr_shift_q[7:0] <= {jtag_tdi, dr_shift_q[7:1]};
      end else if (select_status) begin
        dr_shift_q[15:0] <= {jtag_tdi, dr_shift_q[15:1]};
      end else begin
        dr_shift_q[0] <= jtag_tdi;
      end
    end
  end

  // Only jtag_trst_n clears MBIST_CTRL. Passing through Test-Logic-Reset with
  // TMS keeps a running test going. The update stage takes the falling edge in
  // Update-DR, so that a write takes effect with tck stopped there.
  always_ff @(negedge tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ctrl_run_q   <= 1'b0;
      ctrl_port_q  <= 1'b0;
      ctrl_macro_q <= '0;
    end else if ((state_q == UPDATE_DR) && select_ctrl) begin
      ctrl_run_q   <= dr_shift_q[0];
      ctrl_port_q  <= dr_shift_q[1];
      ctrl_macro_q <= dr_shift_q[5:2];
    end
  end

  assign mbist_run   = ctrl_run_q;
  assign mbist_port  = ctrl_port_q;
  assign mbist_macro = ctrl_macro_q;

  // --------------------------------------------------------------------------
  // TDO on the falling edge
  // --------------------------------------------------------------------------

  logic tdo_q;

  always_ff @(negedge tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign jtag_tdo = tdo_q;

endmodule
