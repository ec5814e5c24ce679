// ============================================================================
// vote_array.sv : period sequencer, comparators and winner selection
// ============================================================================

module vote_array #(
  parameter int VOTE_COMPARATORS = 18
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      hold,

  // period offer
  input  logic                      period_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]               period_r,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]                period_r17,
  input  logic signed [8:0]         period_y,
  input  logic [7:0]                period_width,
  input  logic [7:0]                period_height,
  input  logic [5:0]                period_threshold,
  output logic                      period_take,
  output logic                      period_done,

  // vote read port
  output logic                      vreq_valid,
  output logic [2:0]                vreq_lane_en,
  output logic [2:0][2:0]           vreq_bank,
  output logic [2:0][8:0]           vreq_addr,
  output logic                      vreq_clear,
  input  logic                      vreq_ready,
  input  logic                      vrsp_valid,

  // period description for the windows
  output logic                      run_start,
  output logic [1:0]                run_r4,
  output logic [4:0]                run_r17,
  output logic signed [8:0]         run_y,
  output logic [7:0]                run_width,
  output logic [7:0]                run_height,

  // windows, indexed by pass - 1
  input  logic [2:0]                win_ready,
  input  logic [2:0][8:0][30:0]     win_voters,
  input  logic [2:0][1:0][30:0]     win_own,
  input  logic [2:0]                win_fetch_valid,
  input  logic [2:0][2:0]           win_fetch_lane_en,
  input  logic [2:0][2:0][2:0]      win_fetch_bank,
  input  logic [2:0][2:0][8:0]      win_fetch_addr,
  output logic [2:0]                win_grant,
  output logic [2:0]                win_rsp_valid,
  output logic [2:0]                win_advance,

  // winner writes, indexed by pass - 1
  output logic [2:0]                wr_en,
  output logic [1:0]                wr_row,
  output logic [7:0]                wr_x,
  output logic [31:0]               wr_data,

  // rows finished by pass 3
  output logic                      row_push,
  output logic                      row_blank,
  output logic [1:0]                row_r4,
  output logic [7:0]                row_width,
  output logic                      row_first,
  output logic                      row_last,
  input  logic                      row_free
);

  import vfi_pkg::*;

  localparam int LANES = VOTE_COMPARATORS / 9;
  localparam int STEPS = (10 + LANES - 1) / LANES;
  localparam int SLOTS = LANES * STEPS;

  localparam int RANK_BITS = 26;
  localparam int KEY_BITS  = 30;
  localparam int WORD_BITS = 31;

  localparam logic [WORD_BITS-1:0] EMPTY_WORD = {11'd0, 10'd0, 8'hFF, 2'b00};

  // ---------------------------------------------------------------- helpers
  // closeness is T minus the distance, or 0 when either side is absent or
  // the distance reaches T.
  function automatic logic [5:0] closeness(input logic [30:0] a,
                                           input logic [30:0] b,
                                           input logic [5:0]  threshold);
    logic signed [11:0] dx;
    logic signed [10:0] dy;
    logic [10:0]        ax;
    logic [9:0]         ay;
    logic [6:0]         sum;
    logic signed [7:0]  margin;
    logic               present;

    dx      = 12'($signed(a[SLOT_VX_H:SLOT_VX_L])) - 12'($signed(b[SLOT_VX_H:SLOT_VX_L]));
    dy      = 11'($signed(a[SLOT_VY_H:SLOT_VY_L])) - 11'($signed(b[SLOT_VY_H:SLOT_VY_L]));
    ax      = dx[11] ? 11'(-dx) : dx[10:0];
    ay      = dy[10] ? 10'(-dy) : dy[9:0];
    sum     = 7'(ax[5:0]) + 7'(ay[5:0]);
    margin  = $signed({2'b00, threshold}) - $signed({1'b0, sum});
    present = (a[SLOT_PREV] | a[SLOT_NEXT]) & (b[SLOT_PREV] | b[SLOT_NEXT]);
    if (!present || (ax[10:6] != 5'd0) || (ay[9:6] != 4'd0) || (margin <= 8'sd0))
      closeness = 6'd0;
    else
      closeness = margin[5:0];
  endfunction

  // ---------------------------------------------------------------- sequencer
  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic [5:0] threshold;
  logic [2:0] pass_active;
  logic [7:0] column;
  logic [1:0] pass;
  logic [2:0] step;
  logic       issue;
  logic       block_end;
  logic       drained;
  logic [1:0] first_pass;
  logic [1:0] next_pass;
  logic       more_passes;

  logic [2:0] pass_select;

  logic signed [8:0] offer_y2;
  logic signed [8:0] offer_y3;

  assign period_take = (state == IDLE) && period_valid && row_free && !row_push && !hold;
  assign run_start   = (state == START);
  assign issue       = (state == RUN) && !hold && ((step != 3'd0) || |(win_ready & pass_select));
  assign block_end   = issue && (step == 3'(STEPS - 1));

  for (genvar window = 0; window < 3; window++) begin : g_pass_select
    assign pass_select[window] = (pass == 2'(window));
  end

  assign offer_y2 = period_y - 9'sd2;
  assign offer_y3 = period_y - 9'sd4;

  // pass order within a column
  always_comb begin
    first_pass = pass_active[0] ? 2'd0 : pass_active[1] ? 2'd1 : 2'd2;
    if ((pass == 2'd0) && pass_active[1]) begin
      next_pass   = 2'd1;
      more_passes = 1'b1;
    end else if ((pass != 2'd2) && pass_active[2]) begin
      next_pass   = 2'd2;
      more_passes = 1'b1;
    end else begin
      next_pass   = first_pass;
      more_passes = 1'b0;
    end
  end

  // period registers
  logic period_clk;

  clock_gate u_gate_period (
    .clk     (clk),
    .enable  (period_take),
    .scan_en (scan_en),
    .gclk    (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_r4      <= 2'd0;
      run_r17     <= 5'd0;
      run_y       <= 9'sd0;
      run_width   <= 8'd0;
      run_height  <= 8'd0;
      threshold   <= 6'd0;
      pass_active <= 3'b000;
    end else begin
      run_r4         <= period_r[1:0];
      run_r17        <= period_r17;
      run_y          <= period_y;
      run_width      <= period_width;
      run_height     <= period_height;
      threshold      <= period_threshold;
      pass_active[0] <= (period_y >= 9'sd0) && (period_y < $signed({1'b0, period_height}));
      pass_active[1] <= (offer_y2 >= 9'sd0) && (offer_y2 < $signed({1'b0, period_height}));
      pass_active[2] <= (offer_y3 >= 9'sd0) && (offer_y3 < $signed({1'b0, period_height}));
    end
  end

  // In RUN, state, column and pass change only at a block end, so their
  // clock runs in the other states and at block ends alone.
  logic sequence_load;
  logic sequence_clk;

  assign sequence_load = (state != RUN) || block_end;

  clock_gate u_gate_sequence (
    .clk     (clk),
    .enable  (sequence_load),
    .scan_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      column <= 8'd0;
      pass   <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (period_take) begin
            state <= START;
          end
        end

        START: begin
          column <= 8'd0;
          pass   <= first_pass;
          state  <= RUN;
        end

        RUN: begin
          pass <= next_pass;
          if (!more_passes) begin
            column <= column + 8'd1;
            if (column == run_width - 8'd1) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (drained) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else if ((state == START) || block_end) begin
      step <= 3'd0;
    end else if (issue) begin
      step <= step + 3'd1;
    end
  end

  // ---------------------------------------------------------------- read port arbitration
  // A presented request stays on the port until it is accepted, so the
  // owner is locked while the port waits.
  logic       port_locked;
  logic [1:0] port_owner_held;
  logic [1:0] port_owner;
  logic       accept;
  logic [2:0] tag_valid;
  logic [2:0][1:0] tag_owner;

  always_comb begin
    if (port_locked)
      port_owner = port_owner_held;
    else if (win_fetch_valid[0])
      port_owner = 2'd0;
    else if (win_fetch_valid[1])
      port_owner = 2'd1;
    else
      port_owner = 2'd2;
  end

  logic [2:0] owner_select;

  always_comb begin
    vreq_lane_en = '0;
    vreq_bank    = '0;
    vreq_addr    = '0;
    for (int window = 0; window < 3; window++) begin
      owner_select[window] = (port_owner == 2'(window));
      vreq_lane_en = vreq_lane_en | ({3{owner_select[window]}} & win_fetch_lane_en[window]);
      vreq_bank    = vreq_bank | ({9{owner_select[window]}} & win_fetch_bank[window]);
      vreq_addr    = vreq_addr | ({27{owner_select[window]}} & win_fetch_addr[window]);
    end
  end

  assign vreq_valid = |(owner_select & win_fetch_valid);
  assign vreq_clear = owner_select[2];
  assign accept     = vreq_valid && vreq_ready;
  assign win_grant  = accept ? owner_select : 3'b000;

  for (genvar window = 0; window < 3; window++) begin : g_response
    assign win_rsp_valid[window] = vrsp_valid && tag_valid[2] && (tag_owner[2] == 2'(window));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_locked     <= 1'b0;
      port_owner_held <= 2'd0;
      tag_valid       <= 3'b000;
      tag_owner       <= '0;
    end else begin
      port_locked     <= vreq_valid && !vreq_ready;
      port_owner_held <= port_owner;
      tag_valid       <= {tag_valid[1:0], accept};
      tag_owner       <= {tag_owner[1:0], port_owner};
    end
  end

  // ---------------------------------------------------------------- stage 0: candidate select
  logic [2:0][SLOTS-1:0][30:0] candidate_list;
  logic [LANES-1:0][30:0]      candidate;
  logic [8:0][30:0]            voter;
  logic [STEPS-1:0]            step_select;

  for (genvar window = 0; window < 3; window++) begin : g_candidates
    for (genvar index = 0; index < SLOTS; index++) begin : g_index
      if (index < 2) begin : g_own
        assign candidate_list[window][index] = win_own[window][index];
      end else if (index < 10) begin : g_neighbour
        assign candidate_list[window][index] = win_voters[window][(index < 6) ? index - 2 : index - 1];
      end else begin : g_absent
        assign candidate_list[window][index] = 31'd0;
      end
    end
  end

  for (genvar position = 0; position < STEPS; position++) begin : g_step_select
    assign step_select[position] = (step == 3'(position));
  end

  // pass and step are decoded so that the selects form AND-OR trees
  always_comb begin
    candidate = '0;
    for (int window = 0; window < 3; window++) begin
      for (int position = 0; position < STEPS; position++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          candidate[lane] = candidate[lane]
                          | ({31{pass_select[window] && step_select[position]}} & candidate_list[window][LANES * position + lane]);
        end
      end
    end
  end

  // stage 0 registers
  logic                        s0_valid;
  logic [2:0]                  s0_step;
  logic [2:0]                  s0_pass;
  logic [7:0]                  s0_column;
  logic [LANES-1:0][30:0]      s0_candidate;
  logic                        s0_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
    end
  end

  clock_gate u_gate_s0 (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_step      <= step;
    s0_candidate <= candidate;
  end

  // Column, pass and the window's voters stay fixed through a block, so
  // the registers that carry them load with the block's first step alone.
  logic s0_block_clk;

  clock_gate u_gate_s0_block (
    .clk     (clk),
    .enable  (issue && (step == 3'd0)),
    .scan_en (scan_en),
    .gclk    (s0_block_clk)
  );

  always_ff @(posedge s0_block_clk) begin
    s0_pass   <= pass_select;
    s0_column <= column;
  end

  // The window shifts at the end of the block's last distance cycle, when
  // its voters have been read for the last time.
  assign win_advance = (s0_valid && (s0_step == 3'(STEPS - 1))) ? s0_pass : 3'b000;

  // ---------------------------------------------------------------- stage 1: distance
  always_comb begin
    voter = '0;
    for (int window = 0; window < 3; window++) begin
      for (int position = 0; position < 9; position++) begin
        voter[position] = voter[position] | ({31{s0_pass[window]}} & win_voters[window][position]);
      end
    end
  end

  // stage 1 registers
  logic                        s1_valid;
  logic [2:0]                  s1_step;
  logic [2:0]                  s1_pass;
  logic [7:0]                  s1_column;
  logic [LANES-1:0][8:0][5:0]  s1_closeness;
  logic [LANES-1:0][30:0]      s1_candidate;
  logic [8:0][8:0]             s1_weight;
  logic [8:0][1:0]             s1_voter_source;
  logic                        s1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  clock_gate u_gate_s1 (
    .clk     (clk),
    .enable  (s0_valid),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_step      <= s0_step;
    s1_candidate <= s0_candidate;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < 9; position++) begin
        s1_closeness[lane][position] <= closeness(s0_candidate[lane], voter[position], threshold);
      end
    end
  end

  // block registers
  logic s1_block_clk;

  clock_gate u_gate_s1_block (
    .clk     (clk),
    .enable  (s0_valid && (s0_step == 3'd0)),
    .scan_en (scan_en),
    .gclk    (s1_block_clk)
  );

  always_ff @(posedge s1_block_clk) begin
    s1_pass   <= s0_pass;
    s1_column <= s0_column;
    for (int position = 0; position < 9; position++) begin
      s1_weight[position]       <= 9'd256 - {1'b0, voter[position][SLOT_ER_H:SLOT_ER_L]};
      s1_voter_source[position] <= voter[position][SLOT_PREV:SLOT_NEXT];
    end
  end

  // ---------------------------------------------------------------- stage 2: products
  logic [LANES-1:0][2:0][15:0] partial;
  logic [LANES-1:0][1:0]       near_far;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_products
    for (genvar group = 0; group < 3; group++) begin : g_group
      logic [2:0][14:0] product;
      for (genvar member = 0; member < 3; member++) begin : g_member
        assign product[member] = 15'(s1_weight[3 * group + member]) * 15'(s1_closeness[lane][3 * group + member]);
      end
      assign partial[lane][group] = 16'(product[0]) + 16'(product[1]) + 16'(product[2]);
    end

    // support from the neighbour candidates, by source
    always_comb begin
      near_far[lane] = 2'b00;
      for (int position = 0; position < 9; position++) begin
        if ((position != 4) && (s1_closeness[lane][position] != 6'd0)) begin
          near_far[lane] = near_far[lane] | s1_voter_source[position];
        end
      end
    end
  end

  // Distance is symmetric, so the first cycle, which scores the two own
  // slots, also gives every neighbour's closeness to them. It is kept for
  // the labels of the whole block.
  logic [7:0] own0_near;
  logic [7:0] own1_near;
  logic [1:0] own0_source;
  logic [1:0] own1_source;
  logic       own_pair_near;
  logic       own_clk;

  clock_gate u_gate_own (
    .clk     (clk),
    .enable  (s1_valid && (s1_step == 3'd0)),
    .scan_en (scan_en),
    .gclk    (own_clk)
  );

  always_ff @(posedge own_clk) begin
    for (int index = 2; index < 10; index++) begin
      own0_near[index - 2] <= s1_closeness[0][(index < 6) ? index - 2 : index - 1] != 6'd0;
      own1_near[index - 2] <= s1_closeness[1][(index < 6) ? index - 2 : index - 1] != 6'd0;
    end
    own0_source   <= s1_candidate[0][SLOT_PREV:SLOT_NEXT];
    own1_source   <= s1_candidate[1][SLOT_PREV:SLOT_NEXT];
    own_pair_near <= closeness(s1_candidate[0], s1_candidate[1], threshold) != 6'd0;
  end

  // stage 2 registers
  logic                         s2_valid;
  logic [2:0]                   s2_step;
  logic [2:0]                   s2_pass;
  logic [7:0]                   s2_column;
  logic [LANES-1:0][2:0][15:0]  s2_partial;
  logic [LANES-1:0][30:0]       s2_candidate;
  logic [LANES-1:0][1:0]        s2_near_far;
  logic                         s2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  clock_gate u_gate_s2 (
    .clk     (clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_step      <= s1_step;
    s2_partial   <= partial;
    s2_candidate <= s1_candidate;
    s2_near_far  <= near_far;
  end

  // block registers, on the first-step clock of the own registers
  always_ff @(posedge own_clk) begin
    s2_pass   <= s1_pass;
    s2_column <= s1_column;
  end

  // ---------------------------------------------------------------- stage 3: score and label
  logic [LANES-1:0]                present;
  logic [LANES-1:0][RANK_BITS-1:0] rank;
  logic [LANES-1:0][WORD_BITS-1:0] word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_score
    logic [17:0] score;
    logic [1:0]  source;
    logic [1:0]  near;
    logic        near_own0;
    logic        near_own1;
    logic [1:0]  label;
    logic [1:0]  flags;
    logic [3:0]  index;
    logic [7:0]  error;

    assign index  = 4'(LANES * s2_step + lane);
    assign score  = 18'(s2_partial[lane][0]) + 18'(s2_partial[lane][1]) + 18'(s2_partial[lane][2]);
    assign source = s2_candidate[lane][SLOT_PREV:SLOT_NEXT];

    always_comb begin
      case (index)
        4'd0:    near_own0 = 1'b0;
        4'd1:    near_own0 = own_pair_near;
        default: near_own0 = own0_near[3'(index - 4'd2)];
      endcase
      case (index)
        4'd0:    near_own1 = own_pair_near;
        4'd1:    near_own1 = 1'b0;
        default: near_own1 = own1_near[3'(index - 4'd2)];
      endcase
    end

    assign near = s2_near_far[lane]
                | ({2{near_own0}} & own0_source)
                | ({2{near_own1}} & own1_source);

    // A winner with one source is normal when a nearby candidate has the other.
    always_comb begin
      case (source)
        2'b10:   label = near[0] ? LABEL_NORMAL : LABEL_COVERED;
        2'b01:   label = near[1] ? LABEL_NORMAL : LABEL_UNCOVERED;
        default: label = LABEL_NORMAL;
      endcase
    end

    assign flags      = s2_pass[2] ? label : source;
    assign error         = s2_candidate[lane][SLOT_ER_H:SLOT_ER_L];
    assign present[lane] = (source != 2'b00);
    assign rank[lane]    = {score, ~error};
    assign word[lane] = {s2_candidate[lane][SLOT_VX_H:SLOT_ER_L], flags};
  end

  // stage 3 registers
  logic                            s3_valid;
  logic [2:0]                      s3_step;
  logic [2:0]                      s3_pass;
  logic [7:0]                      s3_column;
  logic [LANES-1:0]                s3_present;
  logic [LANES-1:0][RANK_BITS-1:0] s3_rank;
  logic [LANES-1:0][WORD_BITS-1:0] s3_word;
  logic                            s3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  clock_gate u_gate_s3 (
    .clk     (clk),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_step    <= s2_step;
    s3_present <= present;
    s3_rank    <= rank;
    s3_word    <= word;
  end

  // block registers
  logic s3_block_clk;

  clock_gate u_gate_s3_block (
    .clk     (clk),
    .enable  (s2_valid && (s2_step == 3'd0)),
    .scan_en (scan_en),
    .gclk    (s3_block_clk)
  );

  always_ff @(posedge s3_block_clk) begin
    s3_pass   <= s2_pass;
    s3_column <= s2_column;
  end

  // ---------------------------------------------------------------- stage 4: compare
  // Keys end in the inverted candidate index, so they are unique among valid
  // candidates, and zero for absent ones. A strict compare therefore keeps
  // the empty winner when nothing is valid.
  logic [LANES-1:0][KEY_BITS-1:0] s3_key;
  logic                           s3_first;
  logic                           s3_last;

  assign s3_first = (s3_step == 3'd0);
  assign s3_last  = (s3_step == 3'(STEPS - 1));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_key
    assign s3_key[lane] = s3_present[lane] ? {s3_rank[lane], ~4'(LANES * s3_step + lane)} : '0;
  end

  logic [KEY_BITS-1:0]  best_key;
  logic [WORD_BITS-1:0] best_word;
  logic [KEY_BITS-1:0]  start_key;
  logic [WORD_BITS-1:0] start_word;
  logic [KEY_BITS-1:0]  new_key;
  logic [WORD_BITS-1:0] new_word;
  logic                 best_clk;

  assign start_key  = s3_first ? '0 : best_key;
  assign start_word = s3_first ? EMPTY_WORD : best_word;

  if (LANES == 2) begin : g_compare_two
    logic [KEY_BITS-1:0]  lane_key;
    logic [WORD_BITS-1:0] lane_word;

    assign lane_key  = (s3_key[1] > s3_key[0]) ? s3_key[1] : s3_key[0];
    assign lane_word = (s3_key[1] > s3_key[0]) ? s3_word[1] : s3_word[0];
    assign new_key   = (lane_key > start_key) ? lane_key : start_key;
    assign new_word  = (lane_key > start_key) ? lane_word : start_word;
  end else begin : g_compare_three
    logic [KEY_BITS-1:0]  pair_key;
    logic [WORD_BITS-1:0] pair_word;
    logic [KEY_BITS-1:0]  rest_key;
    logic [WORD_BITS-1:0] rest_word;

    assign pair_key  = (s3_key[1] > s3_key[0]) ? s3_key[1] : s3_key[0];
    assign pair_word = (s3_key[1] > s3_key[0]) ? s3_word[1] : s3_word[0];
    assign rest_key  = (s3_key[2] > start_key) ? s3_key[2] : start_key;
    assign rest_word = (s3_key[2] > start_key) ? s3_word[2] : start_word;
    assign new_key   = (pair_key > rest_key) ? pair_key : rest_key;
    assign new_word  = (pair_key > rest_key) ? pair_word : rest_word;
  end

  clock_gate u_gate_best (
    .clk     (clk),
    .enable  (s3_valid),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_key  <= new_key;
    best_word <= new_word;
  end

  // ---------------------------------------------------------------- winner write
  // The best register drives the bank data pins in the cycle after the
  // last compare, before the next block overwrites it.
  logic write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 3'b000;
    end else begin
      wr_en <= (s3_valid && s3_last) ? s3_pass : 3'b000;
    end
  end

  clock_gate u_gate_write (
    .clk     (clk),
    .enable  (s3_valid && s3_last),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_x   <= s3_column;
    wr_row <= s3_pass[1] ? {~run_r4[1], run_r4[0]} : run_r4;
  end

  assign wr_data = {best_word, 1'b0};

  // ---------------------------------------------------------------- period end
  // The last clear is accepted before pass 3 starts its last block, so the
  // drain alone puts period_done well over four cycles after it.
  logic signed [8:0] row_y;

  assign drained = !s0_valid && !s1_valid && !s2_valid && !s3_valid && (wr_en == 3'b000)
                && (tag_valid == 3'b000) && !vreq_valid;
  assign row_y   = run_y - 9'sd4;

  // period_done is set in DRAIN and cleared in IDLE, so it takes the
  // sequencer's clock, which never stops outside RUN.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_done <= 1'b0;
    end else begin
      period_done <= (state == DRAIN) && drained;
    end
  end

  assign row_push  = period_done;
  assign row_blank = !pass_active[2];
  assign row_r4    = run_r4;
  assign row_width = run_width;
  assign row_first = (row_y == 9'sd0);
  assign row_last  = (row_y == $signed({1'b0, run_height}) - 9'sd1);

endmodule
