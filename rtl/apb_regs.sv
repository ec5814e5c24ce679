// ============================================================================
// apb_regs.sv : APB registers and their clock-domain crossings
// ============================================================================

module apb_regs
  import vfi_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  // Byte lanes and the upper half of wdata are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_height,
  output logic [5:0]  cfg_threshold,
  input  logic        err_count_event,
  input  logic        err_phase_event,
  input  logic        err_flag_event,
  input  logic        field_sent_event,
  input  logic        core_running,
  input  logic        mbist_busy
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0]  REG_ID             = 10'h000;
  localparam logic [9:0]  REG_FIELD_SIZE     = 10'h001;
  localparam logic [9:0]  REG_VOTE_THRESHOLD = 10'h002;
  localparam logic [9:0]  REG_STATUS         = 10'h003;
  localparam logic [9:0]  REG_FIELD_COUNT    = 10'h004;
  localparam logic [9:0]  REG_ERROR_COUNT    = 10'h005;

  localparam logic [31:0] BLOCK_ID           = 32'h4D56_4649;

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  logic [7:0]  width_q;
  logic [7:0]  height_q;
  logic [5:0]  threshold_q;
  logic        ready_q;
  logic        slverr_q;
  logic [31:0] rdata_q;

  logic        settings_pending;
  logic [15:0] snap_fields_q;
  logic [7:0]  snap_count_err_q;
  logic [7:0]  snap_phase_err_q;
  logic [7:0]  snap_flag_err_q;
  logic        snap_running_q;
  logic        snap_busy_q;

  logic [9:0]  word_addr;
  logic        respond;
  logic        write_strobe;
  logic        size_write;
  logic        threshold_write;

  assign word_addr       = apb_addr[11:2];
  assign respond         = apb_sel & ~(apb_enable & ready_q);
  assign write_strobe    = apb_sel & apb_enable & ready_q & apb_write;
  assign size_write      = write_strobe & (word_addr == REG_FIELD_SIZE);
  assign threshold_write = write_strobe & (word_addr == REG_VOTE_THRESHOLD);

  // Read mux and error decode
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;
    case (word_addr)
      REG_ID: begin
        read_value = BLOCK_ID;
      end
      REG_FIELD_SIZE: begin
        read_value = {16'd0, height_q, width_q};
        writable   = 1'b1;
      end
      REG_VOTE_THRESHOLD: begin
        read_value = {26'd0, threshold_q};
        writable   = 1'b1;
      end
      REG_STATUS: begin
        read_value = {29'd0, snap_busy_q, snap_running_q, settings_pending};
      end
      REG_FIELD_COUNT: begin
        read_value = {16'd0, snap_fields_q};
      end
      REG_ERROR_COUNT: begin
        read_value = {8'd0, snap_flag_err_q, snap_phase_err_q, snap_count_err_q};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Ready rises in the cycle after setup, also after a reset that ends
  // within a transfer, so that rdata is always taken before ready is high.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= respond;
    end
  end

  // Response
  logic rdata_gclk;

  clock_gate u_cg_rdata (
    .clk     (pclk),
    .enable  (respond),
    .scan_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk or negedge presetn) begin
    if (!presetn) begin
      slverr_q <= 1'b0;
    end else begin
      slverr_q <= ~mapped | (apb_write & ~writable);
    end
  end

  always_ff @(posedge rdata_gclk) begin
    rdata_q <= read_value;
  end

  assign apb_ready  = ready_q;
  assign apb_slverr = slverr_q;
  assign apb_rdata  = rdata_q;

  // Settings with clamping
  logic [7:0] width_clamped;
  logic [7:0] height_clamped;

  always_comb begin
    width_clamped = apb_wdata[7:0];
    if (apb_wdata[7:0] < 8'(WIDTH_MIN)) begin
      width_clamped = 8'(WIDTH_MIN);
    end else if (apb_wdata[7:0] > 8'(WIDTH_MAX)) begin
      width_clamped = 8'(WIDTH_MAX);
    end

    height_clamped = apb_wdata[15:8];
    if (apb_wdata[15:8] < 8'(HEIGHT_MIN)) begin
      height_clamped = 8'(HEIGHT_MIN);
    end else if (apb_wdata[15:8] > 8'(HEIGHT_MAX)) begin
      height_clamped = 8'(HEIGHT_MAX);
    end
  end

  // The settings gates also open while presetn is low, so that the reset
  // values load on a clock edge as well. A two-state simulation that starts
  // with the reset synchroniser already low sees no falling edge to load them.
  // The write conditions stay on the registers, so that the edge that
  // releases the reset loads nothing, whichever of the two arrives first.
  logic size_gclk;
  logic threshold_gclk;

  clock_gate u_cg_size (
    .clk     (pclk),
    .enable  (size_write | ~presetn),
    .scan_en (scan_en),
    .gclk    (size_gclk)
  );

  clock_gate u_cg_threshold (
    .clk     (pclk),
    .enable  (threshold_write | ~presetn),
    .scan_en (scan_en),
    .gclk    (threshold_gclk)
  );

  always_ff @(posedge size_gclk or negedge presetn) begin
    if (!presetn) begin
      width_q  <= WIDTH_RESET;
      height_q <= HEIGHT_RESET;
    end else if (size_write) begin
      width_q  <= width_clamped;
      height_q <= height_clamped;
    end
  end

  always_ff @(posedge threshold_gclk or negedge presetn) begin
    if (!presetn) begin
      threshold_q <= THRESHOLD_RESET;
    end else if (threshold_write) begin
      threshold_q <= apb_wdata[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // Settings crossing, pclk to clk
  // --------------------------------------------------------------------------

  // The loop resends the settings without a break, so that a reset of either
  // side alone is followed by the current APB values within one round trip.
  // dirty marks a write not yet sent and carried a write in the request now
  // up, which together give STATUS[0].
  logic       settings_req_q;
  logic       settings_dirty_q;
  logic       settings_carried_q;
  logic       settings_idle_q;
  logic       settings_idle_sync;
  logic       settings_req_sync;
  logic       settings_start;
  logic       settings_finish;
  logic       settings_load;
  logic [7:0] send_width_q;
  logic [7:0] send_height_q;
  logic [5:0] send_threshold_q;

  // The sender's copy of the receiver's idle flag resets to busy, so that a
  // sender reset alone waits for the real state of the receiver.
  sync_bit u_sync_settings_idle (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (settings_idle_q),
    .q     (settings_idle_sync)
  );

  assign settings_start   = ~settings_req_q & settings_idle_sync;
  assign settings_finish  = settings_req_q & ~settings_idle_sync;
  assign settings_pending = settings_dirty_q | settings_carried_q;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settings_req_q     <= 1'b0;
      settings_dirty_q   <= 1'b1;
      settings_carried_q <= 1'b0;
    end else begin
      if (settings_start) begin
        settings_req_q <= 1'b1;
      end else if (settings_finish) begin
        settings_req_q <= 1'b0;
      end

      if (size_write | threshold_write) begin
        settings_dirty_q <= 1'b1;
      end else if (settings_start) begin
        settings_dirty_q <= 1'b0;
      end

      if (settings_start) begin
        settings_carried_q <= settings_dirty_q;
      end else if (settings_finish) begin
        settings_carried_q <= 1'b0;
      end
    end
  end

  logic send_gclk;

  clock_gate u_cg_send (
    .clk     (pclk),
    .enable  (settings_start),
    .scan_en (scan_en),
    .gclk    (send_gclk)
  );

  always_ff @(posedge send_gclk) begin
    send_width_q     <= width_q;
    send_height_q    <= height_q;
    send_threshold_q <= threshold_q;
  end

  // Core side
  sync_bit u_sync_settings_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_req_q),
    .q     (settings_req_sync)
  );

  assign settings_load = settings_req_sync & settings_idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_idle_q <= 1'b1;
    end else begin
      settings_idle_q <= ~settings_req_sync;
    end
  end

  logic cfg_gclk;

  clock_gate u_cg_cfg (
    .clk     (clk),
    .enable  (settings_load),
    .scan_en (scan_en),
    .gclk    (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width     <= WIDTH_RESET;
      cfg_height    <= HEIGHT_RESET;
      cfg_threshold <= THRESHOLD_RESET;
    end else begin
      cfg_width     <= send_width_q;
      cfg_height    <= send_height_q;
      cfg_threshold <= send_threshold_q;
    end
  end

  // --------------------------------------------------------------------------
  // Core counters
  // --------------------------------------------------------------------------

  // The error counters saturate at 255 and hold until rst_n. FIELD_COUNT wraps.

  logic [15:0] fields_q;
  logic [7:0]  count_err_q;
  logic [7:0]  phase_err_q;
  logic [7:0]  flag_err_q;
  logic        count_gclk;

  // A saturated error counter is still clocked on its event and holds
  // through its compare, so the gate enable holds no compare of its own.
  clock_gate u_cg_count (
    .clk     (clk),
    .enable  (field_sent_event | err_count_event | err_phase_event | err_flag_event),
    .scan_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fields_q    <= '0;
      count_err_q <= '0;
      phase_err_q <= '0;
      flag_err_q  <= '0;
    end else begin
      if (field_sent_event) begin
        fields_q <= fields_q + 16'd1;
      end
      if (err_count_event && count_err_q != 8'hFF) begin
        count_err_q <= count_err_q + 8'd1;
      end
      if (err_phase_event && phase_err_q != 8'hFF) begin
        phase_err_q <= phase_err_q + 8'd1;
      end
      if (err_flag_event && flag_err_q != 8'hFF) begin
        flag_err_q <= flag_err_q + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot crossing, clk to pclk
  // --------------------------------------------------------------------------

  logic        snapshot_req_q;
  logic        snapshot_idle_q;
  logic        snapshot_idle_sync;
  logic        snapshot_req_sync;
  logic        snapshot_start;
  logic        snapshot_finish;
  logic        snapshot_load;
  logic [15:0] hold_fields_q;
  logic [7:0]  hold_count_err_q;
  logic [7:0]  hold_phase_err_q;
  logic [7:0]  hold_flag_err_q;
  logic        hold_running_q;
  logic        hold_busy_q;

  sync_bit u_sync_snapshot_idle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_idle_q),
    .q     (snapshot_idle_sync)
  );

  assign snapshot_start  = ~snapshot_req_q & snapshot_idle_sync;
  assign snapshot_finish = snapshot_req_q & ~snapshot_idle_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_req_q <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_req_q <= 1'b1;
    end else if (snapshot_finish) begin
      snapshot_req_q <= 1'b0;
    end
  end

  // The held copy has no reset. A core reset must not change it while the
  // APB side may be loading it, and it is always loaded before a request.
  logic hold_gclk;

  clock_gate u_cg_hold (
    .clk     (clk),
    .enable  (snapshot_start),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_fields_q    <= fields_q;
    hold_count_err_q <= count_err_q;
    hold_phase_err_q <= phase_err_q;
    hold_flag_err_q  <= flag_err_q;
    hold_running_q   <= core_running;
    hold_busy_q      <= mbist_busy;
  end

  // APB side
  sync_bit u_sync_snapshot_req (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (snapshot_req_q),
    .q     (snapshot_req_sync)
  );

  assign snapshot_load = snapshot_req_sync & snapshot_idle_q;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snapshot_idle_q <= 1'b1;
    end else begin
      snapshot_idle_q <= ~snapshot_req_sync;
    end
  end

  logic snap_gclk;

  clock_gate u_cg_snap (
    .clk     (pclk),
    .enable  (snapshot_load),
    .scan_en (scan_en),
    .gclk    (snap_gclk)
  );

  always_ff @(posedge snap_gclk or negedge presetn) begin
    if (!presetn) begin
      snap_fields_q    <= '0;
      snap_count_err_q <= '0;
      snap_phase_err_q <= '0;
      snap_flag_err_q  <= '0;
      snap_running_q   <= 1'b0;
      snap_busy_q      <= 1'b0;
    end else begin
      snap_fields_q    <= hold_fields_q;
      snap_count_err_q <= hold_count_err_q;
      snap_phase_err_q <= hold_phase_err_q;
      snap_flag_err_q  <= hold_flag_err_q;
      snap_running_q   <= hold_running_q;
      snap_busy_q      <= hold_busy_q;
    end
  end

endmodule
