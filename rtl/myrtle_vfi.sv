// ============================================================================
// myrtle_vfi.sv : Myrtle-VFI block top level
// ============================================================================

module myrtle_vfi
  import vfi_pkg::*;
#(
  parameter int VOTE_COMPARATORS = 18
) (
  // West: motion-estimator streams
  input  logic        clk,
  input  logic        rst_n,
  input  logic        me_prev_valid,
  output logic        me_prev_ready,
  input  logic [31:0] me_prev_data,
  input  logic        me_next_valid,
  output logic        me_next_ready,
  input  logic [31:0] me_next_data,

  // East: output stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,

  // North: APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // North: TAP
  input  logic        tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  // North: scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic core_sync_rst_n;
  logic apb_rst_n;
  logic mbist_restart;

  clock_mux u_clk_mux_core (
    .clk       (clk),
    .test_clk  (tck),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  clock_mux u_clk_mux_apb (
    .clk       (pclk),
    .test_clk  (tck),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  // The core units take core_rst_n, which the MBIST restart also asserts.
  // The engine itself and the APB counters take core_sync_rst_n.
  reset_sync u_rst_sync_core (
    .clk        (core_clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .restart    (mbist_restart),
    .rst_out_n  (core_rst_n),
    .rst_sync_n (core_sync_rst_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_rst_sync_apb (
    .clk        (apb_clk),
    .rst_in_n   (presetn),
    .test_mode  (test_mode),
    .restart    (1'b0),
    .rst_out_n  (apb_rst_n),
    .rst_sync_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Nets between units
  // --------------------------------------------------------------------------

  // Settings and status
  logic [7:0]                   cfg_width;
  logic [7:0]                   cfg_height;
  logic [5:0]                   cfg_threshold;
  logic                         err_count_event;
  logic                         err_phase_event;
  logic                         err_flag_event;
  logic                         field_sent_event;
  logic                         core_running;

  // Input items and field settings
  logic                         item_valid;
  logic                         item_take;
  logic                         item_token;
  logic                         item_first;
  logic                         item_row_last;
  logic                         item_from_next;
  logic [28:0]                  item_vector;
  logic [7:0]                   item_x;
  logic [7:0]                   item_y;
  logic [ROW_BITS-1:0]          item_row;
  logic [4:0]                   item_row17;
  logic [7:0]                   field_width;
  logic [7:0]                   field_height;
  logic [5:0]                   field_threshold;
  logic [1:0]                   field_phase;
  logic                         field_start;

  // Projector updates and row bookkeeping
  logic [ROW_BITS-1:0]          row_limit;
  logic [ROW_BITS-1:0]          rows_projected;
  logic                         proj_valid;
  logic [PF_BANKS-1:0]          proj_mask;
  logic [PF_BANKS-1:0][8:0]     proj_addr;
  logic [SLOT_BITS-1:0]         proj_cand;
  logic                         proj_grant;

  // Projected-field banks
  logic [1:0]                   frame_phase;
  logic [PF_BANKS-1:0]          bank_read;
  logic [PF_BANKS-1:0]          bank_write;
  logic [PF_BANKS-1:0]          bank_merge;
  logic [PF_BANKS-1:0][8:0]     bank_addr;
  logic [PF_BANKS-1:0][63:0]    pf_rd_data;

  // Period offer and vote reads
  logic                         period_valid;
  logic [ROW_BITS-1:0]          period_r;
  logic [4:0]                   period_r17;
  logic [8:0]                   period_y;
  logic [7:0]                   period_width;
  logic [7:0]                   period_height;
  logic [5:0]                   period_threshold;
  logic                         period_take;
  logic                         period_done;
  logic                         vreq_valid;
  logic [2:0]                   vreq_lane_en;
  logic [2:0][2:0]              vreq_bank;
  logic [2:0][8:0]              vreq_addr;
  logic                         vreq_clear;
  logic                         vreq_ready;
  logic                         vrsp_valid;
  logic [2:0][63:0]             vrsp_data;

  // Vote windows, indexed by pass - 1
  logic                         run_start;
  logic [1:0]                   run_r4;
  logic [4:0]                   run_r17;
  logic signed [8:0]            run_y;
  logic [7:0]                   run_width;
  logic [7:0]                   run_height;
  logic [2:0]                   win_ready;
  logic [2:0][8:0][30:0]        win_voters;
  logic [2:0][1:0][30:0]        win_own;
  logic [2:0]                   win_fetch_valid;
  logic [2:0][2:0]              win_fetch_lane_en;
  logic [2:0][2:0][2:0]         win_fetch_bank;
  logic [2:0][2:0][8:0]         win_fetch_addr;
  logic [2:0]                   win_grant;
  logic [2:0]                   win_rsp_valid;
  logic [2:0]                   win_advance;

  // Winner banks, indexed by pass - 1 of the writer
  logic [2:0]                   wr_en;
  logic [1:0]                   wr_row;
  logic [7:0]                   wr_x;
  logic [31:0]                  wr_data;
  logic [2:0][1:0]              wb_rd_en;
  logic [2:0][1:0]              wb_rd_half;
  logic [2:0][7:0]              wb_rd_x;
  logic [2:0][31:0]             wb_rd_data_0;
  logic [2:0][31:0]             wb_rd_data_1;

  // Pass 1 reads no winner bank, so its window leaves these at zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                   pass1_rd_en;
  logic [1:0]                   pass1_rd_half;
  logic [7:0]                   pass1_rd_x;
  /* verilator lint_on UNUSEDSIGNAL */

  // Rows finished by pass 3
  logic                         row_push;
  logic                         row_blank;
  logic [1:0]                   row_r4;
  logic [7:0]                   row_width;
  logic                         row_first;
  logic                         row_last;
  logic                         row_free;

  // MBIST
  logic                         mbist_hold;
  logic                         mbist_run;
  logic                         mbist_port;
  logic [3:0]                   mbist_macro;
  logic                         mbist_done;
  logic                         mbist_fail;
  logic                         mbist_busy;
  logic [8:0]                   mbist_fail_addr;
  logic [3:0]                   mbist_last_macro;
  logic [19:0]                  bist_en;
  logic [19:0]                  bist_men;
  logic                         bist_wen;
  logic                         bist_ren;
  logic [8:0]                   bist_addr;
  logic [63:0]                  bist_din;
  logic [5:0][31:0]             wb_rd_data_a;
  logic [5:0][31:0]             wb_rd_data_b;

  // --------------------------------------------------------------------------
  // Input and projection
  // --------------------------------------------------------------------------

  me_input u_me_input (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hold            (mbist_hold),
    .core_running    (core_running),
    .me_prev_valid   (me_prev_valid),
    .me_prev_ready   (me_prev_ready),
    .me_prev_data    (me_prev_data),
    .me_next_valid   (me_next_valid),
    .me_next_ready   (me_next_ready),
    .me_next_data    (me_next_data),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_threshold   (cfg_threshold),
    .err_count_event (err_count_event),
    .err_phase_event (err_phase_event),
    .err_flag_event  (err_flag_event),
    .item_valid      (item_valid),
    .item_take       (item_take),
    .item_token      (item_token),
    .item_first      (item_first),
    .item_row_last   (item_row_last),
    .item_from_next  (item_from_next),
    .item_vector     (item_vector),
    .item_x          (item_x),
    .item_y          (item_y),
    .item_row        (item_row),
    .item_row17      (item_row17),
    .field_width     (field_width),
    .field_height    (field_height),
    .field_threshold (field_threshold),
    .field_phase     (field_phase)
  );

  projector u_projector (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .item_valid      (item_valid),
    .item_take       (item_take),
    .item_token      (item_token),
    .item_first      (item_first),
    .item_row_last   (item_row_last),
    .item_from_next  (item_from_next),
    .item_vector     (item_vector),
    .item_x          (item_x),
    .item_y          (item_y),
    .item_row        (item_row),
    .item_row17      (item_row17),
    .field_width     (field_width),
    .field_height    (field_height),
    .field_phase     (field_phase),
    .field_start     (field_start),
    .row_limit       (row_limit),
    .rows_projected  (rows_projected),
    .proj_valid      (proj_valid),
    .proj_mask       (proj_mask),
    .proj_addr       (proj_addr),
    .proj_cand       (proj_cand),
    .proj_grant      (proj_grant)
  );

  // --------------------------------------------------------------------------
  // Projected-field window and banks
  // --------------------------------------------------------------------------

  pf_window u_pf_window (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .hold             (mbist_hold),
    .core_running     (core_running),
    .frame_phase      (frame_phase),
    .vreq_valid       (vreq_valid),
    .vreq_lane_en     (vreq_lane_en),
    .vreq_bank        (vreq_bank),
    .vreq_addr        (vreq_addr),
    .vreq_clear       (vreq_clear),
    .vreq_ready       (vreq_ready),
    .vrsp_valid       (vrsp_valid),
    .vrsp_data        (vrsp_data),
    .period_valid     (period_valid),
    .period_r         (period_r),
    .period_r17       (period_r17),
    .period_y         (period_y),
    .period_width     (period_width),
    .period_height    (period_height),
    .period_threshold (period_threshold),
    .period_take      (period_take),
    .period_done      (period_done),
    .proj_valid       (proj_valid),
    .proj_mask        (proj_mask),
    .proj_addr        (proj_addr),
    .proj_grant       (proj_grant),
    .rows_projected   (rows_projected),
    .row_limit        (row_limit),
    .field_start      (field_start),
    .field_row        (item_row),
    .field_width      (field_width),
    .field_height     (field_height),
    .field_threshold  (field_threshold),
    .bank_read        (bank_read),
    .bank_write       (bank_write),
    .bank_merge       (bank_merge),
    .bank_addr        (bank_addr),
    .bank_rd_data     (pf_rd_data)
  );

  pf_rmw #(.BANK(0)) u_pf_rmw_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_phase (frame_phase),
    .bank_read   (bank_read),
    .bank_write  (bank_write),
    .bank_merge  (bank_merge),
    .bank_addr   (bank_addr),
    .bank_cand   (proj_cand),
    .bist_en     (bist_en[0]),
    .bist_men    (bist_men[0]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .rd_data     (pf_rd_data[0])
  );

  pf_rmw #(.BANK(1)) u_pf_rmw_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_phase (frame_phase),
    .bank_read   (bank_read),
    .bank_write  (bank_write),
    .bank_merge  (bank_merge),
    .bank_addr   (bank_addr),
    .bank_cand   (proj_cand),
    .bist_en     (bist_en[1]),
    .bist_men    (bist_men[1]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .rd_data     (pf_rd_data[1])
  );

  pf_rmw #(.BANK(2)) u_pf_rmw_2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_phase (frame_phase),
    .bank_read   (bank_read),
    .bank_write  (bank_write),
    .bank_merge  (bank_merge),
    .bank_addr   (bank_addr),
    .bank_cand   (proj_cand),
    .bist_en     (bist_en[2]),
    .bist_men    (bist_men[2]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .rd_data     (pf_rd_data[2])
  );

  pf_rmw #(.BANK(3)) u_pf_rmw_3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_phase (frame_phase),
    .bank_read   (bank_read),
    .bank_write  (bank_write),
    .bank_merge  (bank_merge),
    .bank_addr   (bank_addr),
    .bank_cand   (proj_cand),
    .bist_en     (bist_en[3]),
    .bist_men    (bist_men[3]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .rd_data     (pf_rd_data[3])
  );

  pf_rmw #(.BANK(4)) u_pf_rmw_4 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_phase (frame_phase),
    .bank_read   (bank_read),
    .bank_write  (bank_write),
    .bank_merge  (bank_merge),
    .bank_addr   (bank_addr),
    .bank_cand   (proj_cand),
    .bist_en     (bist_en[4]),
    .bist_men    (bist_men[4]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .rd_data     (pf_rd_data[4])
  );

  pf_rmw #(.BANK(5)) u_pf_rmw_5 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_phase (frame_phase),
    .bank_read   (bank_read),
    .bank_write  (bank_write),
    .bank_merge  (bank_merge),
    .bank_addr   (bank_addr),
    .bank_cand   (proj_cand),
    .bist_en     (bist_en[5]),
    .bist_men    (bist_men[5]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .rd_data     (pf_rd_data[5])
  );

  pf_rmw #(.BANK(6)) u_pf_rmw_6 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_phase (frame_phase),
    .bank_read   (bank_read),
    .bank_write  (bank_write),
    .bank_merge  (bank_merge),
    .bank_addr   (bank_addr),
    .bank_cand   (proj_cand),
    .bist_en     (bist_en[6]),
    .bist_men    (bist_men[6]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .rd_data     (pf_rd_data[6])
  );

  pf_rmw #(.BANK(7)) u_pf_rmw_7 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_phase (frame_phase),
    .bank_read   (bank_read),
    .bank_write  (bank_write),
    .bank_merge  (bank_merge),
    .bank_addr   (bank_addr),
    .bank_cand   (proj_cand),
    .bist_en     (bist_en[7]),
    .bist_men    (bist_men[7]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .rd_data     (pf_rd_data[7])
  );

  // --------------------------------------------------------------------------
  // Voting
  // --------------------------------------------------------------------------

  vote_array #(.VOTE_COMPARATORS(VOTE_COMPARATORS)) u_vote_array (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hold              (mbist_hold),
    .period_valid      (period_valid),
    .period_r          (period_r),
    .period_r17        (period_r17),
    .period_y          (period_y),
    .period_width      (period_width),
    .period_height     (period_height),
    .period_threshold  (period_threshold),
    .period_take       (period_take),
    .period_done       (period_done),
    .vreq_valid        (vreq_valid),
    .vreq_lane_en      (vreq_lane_en),
    .vreq_bank         (vreq_bank),
    .vreq_addr         (vreq_addr),
    .vreq_clear        (vreq_clear),
    .vreq_ready        (vreq_ready),
    .vrsp_valid        (vrsp_valid),
    .run_start         (run_start),
    .run_r4            (run_r4),
    .run_r17           (run_r17),
    .run_y             (run_y),
    .run_width         (run_width),
    .run_height        (run_height),
    .win_ready         (win_ready),
    .win_voters        (win_voters),
    .win_own           (win_own),
    .win_fetch_valid   (win_fetch_valid),
    .win_fetch_lane_en (win_fetch_lane_en),
    .win_fetch_bank    (win_fetch_bank),
    .win_fetch_addr    (win_fetch_addr),
    .win_grant         (win_grant),
    .win_rsp_valid     (win_rsp_valid),
    .win_advance       (win_advance),
    .wr_en             (wr_en),
    .wr_row            (wr_row),
    .wr_x              (wr_x),
    .wr_data           (wr_data),
    .row_push          (row_push),
    .row_blank         (row_blank),
    .row_r4            (row_r4),
    .row_width         (row_width),
    .row_first         (row_first),
    .row_last          (row_last),
    .row_free          (row_free)
  );

  vote_window #(.PASS(1)) u_vote_window_1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hold          (mbist_hold),
    .run_start     (run_start),
    .run_r4        (run_r4),
    .run_r17       (run_r17),
    .run_y         (run_y),
    .run_width     (run_width),
    .run_height    (run_height),
    .advance       (win_advance[0]),
    .ready         (win_ready[0]),
    .voters        (win_voters[0]),
    .own           (win_own[0]),
    .fetch_valid   (win_fetch_valid[0]),
    .fetch_lane_en (win_fetch_lane_en[0]),
    .fetch_bank    (win_fetch_bank[0]),
    .fetch_addr    (win_fetch_addr[0]),
    .fetch_grant   (win_grant[0]),
    .rsp_valid     (win_rsp_valid[0]),
    .rsp_data      (vrsp_data),
    .wb_rd_en      (pass1_rd_en),
    .wb_rd_half    (pass1_rd_half),
    .wb_rd_x       (pass1_rd_x),
    .wb_rd_data_0  (32'd0),
    .wb_rd_data_1  (32'd0)
  );

  vote_window #(.PASS(2)) u_vote_window_2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hold          (mbist_hold),
    .run_start     (run_start),
    .run_r4        (run_r4),
    .run_r17       (run_r17),
    .run_y         (run_y),
    .run_width     (run_width),
    .run_height    (run_height),
    .advance       (win_advance[1]),
    .ready         (win_ready[1]),
    .voters        (win_voters[1]),
    .own           (win_own[1]),
    .fetch_valid   (win_fetch_valid[1]),
    .fetch_lane_en (win_fetch_lane_en[1]),
    .fetch_bank    (win_fetch_bank[1]),
    .fetch_addr    (win_fetch_addr[1]),
    .fetch_grant   (win_grant[1]),
    .rsp_valid     (win_rsp_valid[1]),
    .rsp_data      (vrsp_data),
    .wb_rd_en      (wb_rd_en[0]),
    .wb_rd_half    (wb_rd_half[0]),
    .wb_rd_x       (wb_rd_x[0]),
    .wb_rd_data_0  (wb_rd_data_0[0]),
    .wb_rd_data_1  (wb_rd_data_1[0])
  );

  vote_window #(.PASS(3)) u_vote_window_3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hold          (mbist_hold),
    .run_start     (run_start),
    .run_r4        (run_r4),
    .run_r17       (run_r17),
    .run_y         (run_y),
    .run_width     (run_width),
    .run_height    (run_height),
    .advance       (win_advance[2]),
    .ready         (win_ready[2]),
    .voters        (win_voters[2]),
    .own           (win_own[2]),
    .fetch_valid   (win_fetch_valid[2]),
    .fetch_lane_en (win_fetch_lane_en[2]),
    .fetch_bank    (win_fetch_bank[2]),
    .fetch_addr    (win_fetch_addr[2]),
    .fetch_grant   (win_grant[2]),
    .rsp_valid     (win_rsp_valid[2]),
    .rsp_data      (vrsp_data),
    .wb_rd_en      (wb_rd_en[1]),
    .wb_rd_half    (wb_rd_half[1]),
    .wb_rd_x       (wb_rd_x[1]),
    .wb_rd_data_0  (wb_rd_data_0[1]),
    .wb_rd_data_1  (wb_rd_data_1[1])
  );

  // --------------------------------------------------------------------------
  // Winner banks
  // --------------------------------------------------------------------------

  // Pass p's banks are read by pass p + 1, and WB3 by the output stage
  wb_port #(.PASS(1)) u_wb_port_1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (wr_en[0]),
    .wr_row       (wr_row),
    .wr_x         (wr_x),
    .wr_data      (wr_data),
    .rd_en        (wb_rd_en[0]),
    .rd_half      (wb_rd_half[0]),
    .rd_x         (wb_rd_x[0]),
    .bist_en_0a   (bist_en[8]),
    .bist_men_0a  (bist_men[8]),
    .bist_wen_0a  (bist_wen),
    .bist_ren_0a  (bist_ren),
    .bist_addr_0a (bist_addr),
    .bist_din_0a  (bist_din[31:0]),
    .bist_en_0b   (bist_en[14]),
    .bist_men_0b  (bist_men[14]),
    .bist_wen_0b  (bist_wen),
    .bist_ren_0b  (bist_ren),
    .bist_addr_0b (bist_addr),
    .bist_din_0b  (bist_din[31:0]),
    .bist_en_1a   (bist_en[9]),
    .bist_men_1a  (bist_men[9]),
    .bist_wen_1a  (bist_wen),
    .bist_ren_1a  (bist_ren),
    .bist_addr_1a (bist_addr),
    .bist_din_1a  (bist_din[31:0]),
    .bist_en_1b   (bist_en[15]),
    .bist_men_1b  (bist_men[15]),
    .bist_wen_1b  (bist_wen),
    .bist_ren_1b  (bist_ren),
    .bist_addr_1b (bist_addr),
    .bist_din_1b  (bist_din[31:0]),
    .rd_data_0a   (wb_rd_data_a[0]),
    .rd_data_0b   (wb_rd_data_b[0]),
    .rd_data_1a   (wb_rd_data_a[1]),
    .rd_data_1b   (wb_rd_data_b[1])
  );

  wb_port #(.PASS(2)) u_wb_port_2 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (wr_en[1]),
    .wr_row       (wr_row),
    .wr_x         (wr_x),
    .wr_data      (wr_data),
    .rd_en        (wb_rd_en[1]),
    .rd_half      (wb_rd_half[1]),
    .rd_x         (wb_rd_x[1]),
    .bist_en_0a   (bist_en[10]),
    .bist_men_0a  (bist_men[10]),
    .bist_wen_0a  (bist_wen),
    .bist_ren_0a  (bist_ren),
    .bist_addr_0a (bist_addr),
    .bist_din_0a  (bist_din[31:0]),
    .bist_en_0b   (bist_en[16]),
    .bist_men_0b  (bist_men[16]),
    .bist_wen_0b  (bist_wen),
    .bist_ren_0b  (bist_ren),
    .bist_addr_0b (bist_addr),
    .bist_din_0b  (bist_din[31:0]),
    .bist_en_1a   (bist_en[11]),
    .bist_men_1a  (bist_men[11]),
    .bist_wen_1a  (bist_wen),
    .bist_ren_1a  (bist_ren),
    .bist_addr_1a (bist_addr),
    .bist_din_1a  (bist_din[31:0]),
    .bist_en_1b   (bist_en[17]),
    .bist_men_1b  (bist_men[17]),
    .bist_wen_1b  (bist_wen),
    .bist_ren_1b  (bist_ren),
    .bist_addr_1b (bist_addr),
    .bist_din_1b  (bist_din[31:0]),
    .rd_data_0a   (wb_rd_data_a[2]),
    .rd_data_0b   (wb_rd_data_b[2]),
    .rd_data_1a   (wb_rd_data_a[3]),
    .rd_data_1b   (wb_rd_data_b[3])
  );

  wb_port #(.PASS(3)) u_wb_port_3 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (wr_en[2]),
    .wr_row       (wr_row),
    .wr_x         (wr_x),
    .wr_data      (wr_data),
    .rd_en        (wb_rd_en[2]),
    .rd_half      (wb_rd_half[2]),
    .rd_x         (wb_rd_x[2]),
    .bist_en_0a   (bist_en[12]),
    .bist_men_0a  (bist_men[12]),
    .bist_wen_0a  (bist_wen),
    .bist_ren_0a  (bist_ren),
    .bist_addr_0a (bist_addr),
    .bist_din_0a  (bist_din[31:0]),
    .bist_en_0b   (bist_en[18]),
    .bist_men_0b  (bist_men[18]),
    .bist_wen_0b  (bist_wen),
    .bist_ren_0b  (bist_ren),
    .bist_addr_0b (bist_addr),
    .bist_din_0b  (bist_din[31:0]),
    .bist_en_1a   (bist_en[13]),
    .bist_men_1a  (bist_men[13]),
    .bist_wen_1a  (bist_wen),
    .bist_ren_1a  (bist_ren),
    .bist_addr_1a (bist_addr),
    .bist_din_1a  (bist_din[31:0]),
    .bist_en_1b   (bist_en[19]),
    .bist_men_1b  (bist_men[19]),
    .bist_wen_1b  (bist_wen),
    .bist_ren_1b  (bist_ren),
    .bist_addr_1b (bist_addr),
    .bist_din_1b  (bist_din[31:0]),
    .rd_data_0a   (wb_rd_data_a[4]),
    .rd_data_0b   (wb_rd_data_b[4]),
    .rd_data_1a   (wb_rd_data_a[5]),
    .rd_data_1b   (wb_rd_data_b[5])
  );

  assign wb_rd_data_0 = {wb_rd_data_b[4], wb_rd_data_b[2], wb_rd_data_b[0]};
  assign wb_rd_data_1 = {wb_rd_data_b[5], wb_rd_data_b[3], wb_rd_data_b[1]};

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  output_stage u_output_stage (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .hold             (mbist_hold),
    .row_push         (row_push),
    .row_blank        (row_blank),
    .row_r4           (row_r4),
    .row_width        (row_width),
    .row_first        (row_first),
    .row_last         (row_last),
    .row_free         (row_free),
    .wb_rd_en         (wb_rd_en[2]),
    .wb_rd_half       (wb_rd_half[2]),
    .wb_rd_x          (wb_rd_x[2]),
    .wb_rd_data_0     (wb_rd_data_0[2]),
    .wb_rd_data_1     (wb_rd_data_1[2]),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .field_sent_event (field_sent_event)
  );

  // --------------------------------------------------------------------------
  // Periphery
  // --------------------------------------------------------------------------

  apb_regs u_apb_regs (
    .pclk             (apb_clk),
    .presetn          (apb_rst_n),
    .scan_en          (scan_en),
    .apb_addr         (apb_addr),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .clk              (core_clk),
    .rst_n            (core_sync_rst_n),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_threshold    (cfg_threshold),
    .err_count_event  (err_count_event),
    .err_phase_event  (err_phase_event),
    .err_flag_event   (err_flag_event),
    .field_sent_event (field_sent_event),
    .core_running     (core_running),
    .mbist_busy       (mbist_busy)
  );

  jtag_tap u_jtag_tap (
    .tck              (tck),
    .jtag_trst_n      (jtag_trst_n),
    .jtag_tms         (jtag_tms),
    .jtag_tdi         (jtag_tdi),
    .jtag_tdo         (jtag_tdo),
    .scan_en          (scan_en),
    .mbist_run        (mbist_run),
    .mbist_port       (mbist_port),
    .mbist_macro      (mbist_macro),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_busy       (mbist_busy),
    .mbist_fail_addr  (mbist_fail_addr),
    .mbist_last_macro (mbist_last_macro)
  );

  mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (core_sync_rst_n),
    .scan_en      (scan_en),
    .ctrl_run     (mbist_run),
    .ctrl_port    (mbist_port),
    .ctrl_macro   (mbist_macro),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .busy         (mbist_busy),
    .fail_addr    (mbist_fail_addr),
    .macro        (mbist_last_macro),
    .hold         (mbist_hold),
    .restart      (mbist_restart),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .pf_rd_data   (pf_rd_data),
    .wb_rd_data_a (wb_rd_data_a),
    .wb_rd_data_b (wb_rd_data_b)
  );

endmodule
