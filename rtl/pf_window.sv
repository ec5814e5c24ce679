// ============================================================================
// pf_window.sv : bank frame, arbitration and row period control
// ============================================================================

module pf_window
  import vfi_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        hold,
  output logic                        core_running,
  output logic [1:0]                  frame_phase,

  input  logic                        vreq_valid,
  input  logic [2:0]                  vreq_lane_en,
  input  logic [2:0][2:0]             vreq_bank,
  input  logic [2:0][8:0]             vreq_addr,
  input  logic                        vreq_clear,
  output logic                        vreq_ready,
  output logic                        vrsp_valid,
  output logic [2:0][63:0]            vrsp_data,

  output logic                        period_valid,
  output logic [ROW_BITS-1:0]         period_r,
  output logic [4:0]                  period_r17,
  output logic [8:0]                  period_y,
  output logic [7:0]                  period_width,
  output logic [7:0]                  period_height,
  output logic [5:0]                  period_threshold,
  input  logic                        period_take,
  input  logic                        period_done,

  input  logic                        proj_valid,
  input  logic [PF_BANKS-1:0]         proj_mask,
  input  logic [PF_BANKS-1:0][8:0]    proj_addr,
  output logic                        proj_grant,
  input  logic [ROW_BITS-1:0]         rows_projected,
  output logic [ROW_BITS-1:0]         row_limit,
  input  logic                        field_start,
  input  logic [ROW_BITS-1:0]         field_row,
  input  logic [7:0]                  field_width,
  input  logic [7:0]                  field_height,
  input  logic [5:0]                  field_threshold,

  output logic [PF_BANKS-1:0]         bank_read,
  output logic [PF_BANKS-1:0]         bank_write,
  output logic [PF_BANKS-1:0]         bank_merge,
  output logic [PF_BANKS-1:0][8:0]    bank_addr,
  input  logic [PF_BANKS-1:0][63:0]   bank_rd_data
);

  localparam logic [1:0] PHASE_R0 = 2'd0;
  localparam logic [1:0] PHASE_W1 = 2'd3;

  // Input row r may be projected once period r - 9 has finished.
  localparam logic [ROW_BITS-1:0] LEAD_ROWS = 16'd9;

  // ---------------------------------------------------------------- frame phase and hold
  logic holding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= PHASE_R0;
      holding     <= 1'b0;
    end else begin
      frame_phase <= frame_phase + 2'd1;
      holding     <= hold;
    end
  end

  // ---------------------------------------------------------------- window clear
  logic        accept_cycle;
  logic        clearing;
  logic        clear_issue;
  logic [8:0]  clear_addr;
  logic        clear_clk;

  assign accept_cycle = frame_phase == PHASE_W1 | frame_phase == PHASE_R0;
  assign clear_issue  = clearing & ~holding & accept_cycle;

  // Gates in front of registers with a reset stay open while rst_n is low.
  // A reset that is already low when simulation starts has no falling edge,
  // and the registers would otherwise keep their start values.
  clock_gate u_clear_gate (
    .clk     (clk),
    .enable  (clear_issue | ~rst_n),
    .scan_en (scan_en),
    .gclk    (clear_clk)
  );

  // All 512 words are cleared, the two unused ones included.
  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= 9'd0;
    end else begin
      clearing   <= clear_addr != 9'd511;
      clear_addr <= clear_addr + 9'd1;
    end
  end

  // The last clear is written by the end of the next W1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_running <= 1'b0;
    else if (~clearing & frame_phase == PHASE_W1)
      core_running <= 1'b1;
  end

  // ---------------------------------------------------------------- arbitration
  logic                       vote_take;
  logic [2:0][PF_BANKS-1:0]   lane_hit;
  logic [PF_BANKS-1:0]        vote_hit;
  logic [PF_BANKS-1:0]        vote_bank;
  logic [PF_BANKS-1:0]        proj_bank;

  assign vreq_ready = core_running & ~holding & accept_cycle;
  assign vote_take  = vreq_valid & vreq_ready;

  // Lane decode
  // An idle vote window can leave a lane enabled, so only a valid request
  // may take a bank's address from the projector.
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      for (int bank = 0; bank < PF_BANKS; bank++) begin
        lane_hit[lane][bank] = vreq_valid & vreq_lane_en[lane] & (vreq_bank[lane] == 3'(bank));
      end
    end
  end

  // Vote reads take priority
  assign vote_hit   = lane_hit[0] | lane_hit[1] | lane_hit[2];
  assign proj_grant = proj_valid & vreq_ready & ~(vote_take & |(vote_hit & proj_mask));
  assign vote_bank  = vote_hit & {PF_BANKS{vote_take}};
  assign proj_bank  = proj_mask & {PF_BANKS{proj_grant}};

  // ---------------------------------------------------------------- bank requests
  assign bank_read  = vote_bank | proj_bank;
  assign bank_write = (lane_hit[0] & {PF_BANKS{vote_take & vreq_clear}}) | proj_bank | {PF_BANKS{clear_issue}};
  assign bank_merge = proj_bank;

  always_comb begin
    for (int bank = 0; bank < PF_BANKS; bank++) begin
      if (clearing)
        bank_addr[bank] = clear_addr;
      else if (lane_hit[0][bank])
        bank_addr[bank] = vreq_addr[0];
      else if (lane_hit[1][bank])
        bank_addr[bank] = vreq_addr[1];
      else if (lane_hit[2][bank])
        bank_addr[bank] = vreq_addr[2];
      else
        bank_addr[bank] = proj_addr[bank];
    end
  end

  // ---------------------------------------------------------------- vote response
  logic [1:0]                          response_pending;
  logic [1:0]                          response_load;
  logic [1:0]                          response_clk;
  logic [1:0][2:0][PF_BANKS-1:0]       response_lane;
  logic [2:0][PF_BANKS-1:0]            lane_select;

  assign response_load[0] = vote_take & frame_phase == PHASE_W1;
  assign response_load[1] = vote_take & frame_phase == PHASE_R0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pending <= 2'b00;
    end else begin
      if (frame_phase == PHASE_W1)
        response_pending[0] <= vote_take;
      if (frame_phase == PHASE_R0)
        response_pending[1] <= vote_take;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_response

    clock_gate u_response_gate (
      .clk     (clk),
      .enable  (response_load[slot]),
      .scan_en (scan_en),
      .gclk    (response_clk[slot])
    );

    logic [2:0][PF_BANKS-1:0] held_lanes;

    always_ff @(posedge response_clk[slot])
      held_lanes <= lane_hit;

    assign response_lane[slot] = held_lanes;

  end

  // Slot 0 data is in the capture registers in W0, slot 1 data in W1.
  assign vrsp_valid  = frame_phase[1] & response_pending[frame_phase[0]];
  assign lane_select = response_lane[frame_phase[0]];

  // Lane mux
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      vrsp_data[lane] = 64'd0;
      for (int bank = 0; bank < PF_BANKS; bank++) begin
        vrsp_data[lane] = vrsp_data[lane] | ({64{lane_select[lane][bank]}} & bank_rd_data[bank]);
      end
    end
  end

  // ---------------------------------------------------------------- field descriptors
  // The voted field and at most one field started ahead of it on the input side.
  logic                  voted_valid;
  logic [ROW_BITS-1:0]   voted_end;
  logic [7:0]            voted_width;
  logic [7:0]            voted_height;
  logic [5:0]            voted_threshold;
  logic                  ahead_valid;
  logic [ROW_BITS-1:0]   ahead_end;
  logic [7:0]            ahead_width;
  logic [7:0]            ahead_height;
  logic [5:0]            ahead_threshold;
  logic [ROW_BITS-1:0]   start_end;
  logic                  field_over;
  logic                  promote;
  logic                  voted_load;
  logic                  ahead_load;
  logic                  voted_clk;
  logic                  ahead_clk;
  logic [7:0]            period_count_y;

  assign start_end  = field_row + ROW_BITS'(field_height);
  assign field_over = {1'b0, period_count_y} == {1'b0, voted_height} + 9'(BLANK_ROWS);
  assign promote    = voted_valid & field_over & ahead_valid;
  assign voted_load = promote | (field_start & ~voted_valid);
  assign ahead_load = field_start & voted_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voted_valid <= 1'b0;
      ahead_valid <= 1'b0;
    end else begin
      if (voted_load)
        voted_valid <= 1'b1;
      if (ahead_load)
        ahead_valid <= 1'b1;
      else if (promote)
        ahead_valid <= 1'b0;
    end
  end

  clock_gate u_voted_gate (
    .clk     (clk),
    .enable  (voted_load),
    .scan_en (scan_en),
    .gclk    (voted_clk)
  );

  always_ff @(posedge voted_clk) begin
    if (promote) begin
      voted_end       <= ahead_end;
      voted_width     <= ahead_width;
      voted_height    <= ahead_height;
      voted_threshold <= ahead_threshold;
    end else begin
      voted_end       <= start_end;
      voted_width     <= field_width;
      voted_height    <= field_height;
      voted_threshold <= field_threshold;
    end
  end

  clock_gate u_ahead_gate (
    .clk     (clk),
    .enable  (ahead_load),
    .scan_en (scan_en),
    .gclk    (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    ahead_end       <= start_end;
    ahead_width     <= field_width;
    ahead_height    <= field_height;
    ahead_threshold <= field_threshold;
  end

  // ---------------------------------------------------------------- period offer
  logic                  period_busy;
  logic [ROW_BITS-1:0]   input_needed;
  logic [ROW_BITS-1:0]   input_margin;
  logic                  input_complete;
  logic                  eligible;

  // Pass 1 of row y needs input rows up to y + 5, or the whole field near its end.
  assign input_needed   = ({1'b0, period_count_y} + 9'd6 < {1'b0, voted_height}) ? period_r + 16'd6 : voted_end;
  assign input_margin   = rows_projected - input_needed;
  assign input_complete = ~input_margin[ROW_BITS-1];
  assign eligible       = voted_valid & ~field_over & ~period_busy & core_running & ~holding & input_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_valid <= 1'b0;
      period_busy  <= 1'b0;
    end else begin
      period_valid <= eligible & ~period_take;
      if (period_done)
        period_busy <= 1'b0;
      else if (period_take)
        period_busy <= 1'b1;
    end
  end

  // row period counters
  logic count_load;
  logic period_clk;
  logic count_clk;
  logic limit_clk;

  assign count_load = period_take | voted_load;

  clock_gate u_period_gate (
    .clk     (clk),
    .enable  (period_take | ~rst_n),
    .scan_en (scan_en),
    .gclk    (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_r   <= '0;
      period_r17 <= 5'd0;
    end else begin
      period_r   <= period_r + 16'd1;
      period_r17 <= mod17_add(period_r17, 6'sd1);
    end
  end

  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      period_count_y <= 8'd0;
    else if (period_take)
      period_count_y <= period_count_y + 8'd1;
    else
      period_count_y <= 8'd0;
  end

  clock_gate u_limit_gate (
    .clk     (clk),
    .enable  (period_done | ~rst_n),
    .scan_en (scan_en),
    .gclk    (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n)
      row_limit <= LEAD_ROWS;
    else
      row_limit <= row_limit + 16'd1;
  end

  assign period_y         = {1'b0, period_count_y};
  assign period_width     = voted_width;
  assign period_height    = voted_height;
  assign period_threshold = voted_threshold;

endmodule
