// ============================================================================
// vote_width.sv : run_width against a copy without its reset
// ============================================================================

// One vote array serves both sides. The first claim holds the mutant's
// width equal to run_width whenever the sequencer is out of IDLE, which
// covers every read inside the array and by the vote windows (run_start).
module vote_width (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  hold,
  input  logic                  period_valid,
  input  logic [15:0]           period_r,
  input  logic [4:0]            period_r17,
  input  logic signed [8:0]     period_y,
  input  logic [7:0]            period_width,
  input  logic [7:0]            period_height,
  input  logic [5:0]            period_threshold,
  input  logic                  vreq_ready,
  input  logic                  vrsp_valid,
  input  logic [2:0]            win_ready,
  input  logic [2:0][8:0][30:0] win_voters,
  input  logic [2:0][1:0][30:0] win_own,
  input  logic [2:0]            win_fetch_valid,
  input  logic [2:0][2:0]       win_fetch_lane_en,
  input  logic [2:0][2:0][2:0]  win_fetch_bank,
  input  logic [2:0][2:0][8:0]  win_fetch_addr,
  input  logic [31:0]           wb_rd_data_0,
  input  logic [31:0]           wb_rd_data_1,
  input  logic                  out_ready
);

  localparam int ROWS = 4;

  // ---------------------------------------------------------------- vote array
  logic       run_width_equal;
  logic [7:0] run_width;
  logic       row_push;
  logic       row_blank;
  logic [1:0] row_r4;
  logic [7:0] row_width;
  logic       row_first;
  logic       row_last;
  logic       row_free;

  vote_array u_vote_array (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold              (hold),
    .period_valid      (period_valid),
    .period_r          (period_r),
    .period_r17        (period_r17),
    .period_y          (period_y),
    .period_width      (period_width),
    .period_height     (period_height),
    .period_threshold  (period_threshold),
    .period_take       (),
    .period_done       (),
    .vreq_valid        (),
    .vreq_lane_en      (),
    .vreq_bank         (),
    .vreq_addr         (),
    .vreq_clear        (),
    .vreq_ready        (vreq_ready),
    .vrsp_valid        (vrsp_valid),
    .run_start         (),
    .run_r4            (),
    .run_r17           (),
    .run_y             (),
    .run_width         (run_width),
    .run_height        (),
    .win_ready         (win_ready),
    .win_voters        (win_voters),
    .win_own           (win_own),
    .win_fetch_valid   (win_fetch_valid),
    .win_fetch_lane_en (win_fetch_lane_en),
    .win_fetch_bank    (win_fetch_bank),
    .win_fetch_addr    (win_fetch_addr),
    .win_grant         (),
    .win_rsp_valid     (),
    .win_advance       (),
    .wr_en             (),
    .wr_row            (),
    .wr_x              (),
    .wr_data           (),
    .row_push          (row_push),
    .row_blank         (row_blank),
    .row_r4            (row_r4),
    .row_width         (row_width),
    .row_first         (row_first),
    .row_last          (row_last),
    .row_free          (row_free)
  );

  // ---------------------------------------------------------------- mutant register
  // The same gated clock and data as run_width, without the reset
  logic [7:0] unreset_width;

  always_ff @(posedge u_vote_array.period_clk)
    unreset_width <= period_width;

  assign run_width_equal = (unreset_width == run_width);

  // rows pushed since the last reset
  logic pushed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pushed <= 1'b0;
    else if (row_push)
      pushed <= 1'b1;
  end

  // ---------------------------------------------------------------- output stages
  logic        row_free_unreset;
  logic [1:0]  wb_rd_en         [2];
  logic [1:0]  wb_rd_half       [2];
  logic [7:0]  wb_rd_x          [2];
  logic        out_valid        [2];
  logic [31:0] out_data         [2];
  logic        field_sent_event [2];

  output_stage u_output_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .hold             (hold),
    .row_push         (row_push),
    .row_blank        (row_blank),
    .row_r4           (row_r4),
    .row_width        (row_width),
    .row_first        (row_first),
    .row_last         (row_last),
    .row_free         (row_free),
    .wb_rd_en         (wb_rd_en[0]),
    .wb_rd_half       (wb_rd_half[0]),
    .wb_rd_x          (wb_rd_x[0]),
    .wb_rd_data_0     (wb_rd_data_0),
    .wb_rd_data_1     (wb_rd_data_1),
    .out_valid        (out_valid[0]),
    .out_ready        (out_ready),
    .out_data         (out_data[0]),
    .field_sent_event (field_sent_event[0])
  );

  output_stage u_output_stage_unreset (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .hold             (hold),
    .row_push         (row_push),
    .row_blank        (row_blank),
    .row_r4           (row_r4),
    .row_width        (unreset_width),
    .row_first        (row_first),
    .row_last         (row_last),
    .row_free         (row_free_unreset),
    .wb_rd_en         (wb_rd_en[1]),
    .wb_rd_half       (wb_rd_half[1]),
    .wb_rd_x          (wb_rd_x[1]),
    .wb_rd_data_0     (wb_rd_data_0),
    .wb_rd_data_1     (wb_rd_data_1),
    .out_valid        (out_valid[1]),
    .out_ready        (out_ready),
    .out_data         (out_data[1]),
    .field_sent_event (field_sent_event[1])
  );

  // ---------------------------------------------------------------- claims
  // The bad task also asks for equal widths in IDLE after the reset, in
  // functional mode with the offer low in reset as pf_window drives it.
  always_comb begin
`ifdef CHECK_IDLE
    assume (!scan_en);
    if (!rst_n)
      assume (!period_valid);
    if (rst_n)
      idle_read: assert (run_width_equal);
`else
    if (u_vote_array.state != 2'd0)
      assert (run_width_equal);
`endif
    assert (row_free_unreset == row_free);
    assert (wb_rd_en[1] == wb_rd_en[0]);
    assert (wb_rd_half[1] == wb_rd_half[0]);
    assert (wb_rd_x[1] == wb_rd_x[0]);
    assert (out_valid[1] == out_valid[0]);
    assert (out_data[1] == out_data[0]);
    assert (field_sent_event[1] == field_sent_event[0]);
  end

  // ---------------------------------------------------------------- induction lemmas
  // Widths differ only between a reset and the next period load, when no
  // row has been pushed. A queue entry written then (while scan_en is high)
  // has last clear and lies outside the queue until a push rewrites it.
  logic [2:0] queued [ROWS];

  always_comb begin
    if (!run_width_equal)
      assert (!row_push && !row_last && !pushed);
    if (!pushed)
      assert (u_output_stage.row_count == 3'd0);
    assert (u_output_stage.write_pointer == u_output_stage.read_pointer + 2'(u_output_stage.row_count));

    // every other register equal
    assert (u_output_stage.write_pointer == u_output_stage_unreset.write_pointer);
    assert (u_output_stage.read_pointer  == u_output_stage_unreset.read_pointer);
    assert (u_output_stage.row_count     == u_output_stage_unreset.row_count);
    assert (u_output_stage.column        == u_output_stage_unreset.column);
    assert (u_output_stage.words_pending == u_output_stage_unreset.words_pending);
    assert (u_output_stage.flight_valid  == u_output_stage_unreset.flight_valid);
    assert (u_output_stage.flight_bank   == u_output_stage_unreset.flight_bank);
    assert (u_output_stage.flight_sof    == u_output_stage_unreset.flight_sof);
    assert (u_output_stage.flight_eof    == u_output_stage_unreset.flight_eof);
    assert (u_output_stage.word_valid    == u_output_stage_unreset.word_valid);
    assert (u_output_stage.word_data     == u_output_stage_unreset.word_data);
    assert (u_output_stage.word_eof      == u_output_stage_unreset.word_eof);

    // queue entries
    for (int entry = 0; entry < ROWS; entry++) begin
      queued[entry] = {1'b0, 2'(entry) - u_output_stage.read_pointer};
      assert (u_output_stage.rows[entry].blank == u_output_stage_unreset.rows[entry].blank);
      assert (u_output_stage.rows[entry].r4    == u_output_stage_unreset.rows[entry].r4);
      assert (u_output_stage.rows[entry].first == u_output_stage_unreset.rows[entry].first);
      assert (u_output_stage.rows[entry].last  == u_output_stage_unreset.rows[entry].last);
      if (u_output_stage.rows[entry].width != u_output_stage_unreset.rows[entry].width)
        assert (!u_output_stage.rows[entry].last && (queued[entry] >= u_output_stage.row_count));
    end
  end

endmodule
