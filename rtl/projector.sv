// ============================================================================
// projector.sv : vector projection, footprint and bank dispatch
// ============================================================================

module projector
  import vfi_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        item_valid,
  output logic                        item_take,
  input  logic                        item_token,
  input  logic                        item_first,
  input  logic                        item_row_last,
  input  logic                        item_from_next,
  input  logic [28:0]                 item_vector,
  input  logic [7:0]                  item_x,
  input  logic [7:0]                  item_y,
  input  logic [ROW_BITS-1:0]         item_row,
  input  logic [4:0]                  item_row17,
  input  logic [7:0]                  field_width,
  input  logic [7:0]                  field_height,
  input  logic [1:0]                  field_phase,
  output logic                        field_start,

  input  logic [ROW_BITS-1:0]         row_limit,
  output logic [ROW_BITS-1:0]         rows_projected,

  output logic                        proj_valid,
  output logic [PF_BANKS-1:0]         proj_mask,
  output logic [PF_BANKS-1:0][8:0]    proj_addr,
  output logic [SLOT_BITS-1:0]        proj_cand,
  input  logic                        proj_grant
);

  // ---------------------------------------------------------------- pipeline control
  logic                  scale_valid;
  logic                  place_valid;
  logic                  dispatch_valid;
  logic                  dispatch_leave;
  logic                  dispatch_open;
  logic                  place_open;
  logic                  scale_open;
  logic [ROW_BITS-1:0]   lead_margin;
  logic                  lead_ok;
  logic                  place_load;
  logic                  dispatch_load;
  logic [PF_BANKS-1:0]   dispatch_mask;

  assign dispatch_leave = dispatch_valid & (~proj_valid | proj_grant);
  assign dispatch_open  = ~dispatch_valid | dispatch_leave;
  assign place_open     = ~place_valid | dispatch_open;
  assign scale_open     = ~scale_valid | place_open;

  // Tokens of ended fields write nothing, so they pass without the lead check.
  assign lead_margin = item_row - row_limit;
  assign lead_ok     = item_token | lead_margin[ROW_BITS-1];

  assign item_take     = item_valid & lead_ok & scale_open;
  assign field_start   = item_take & item_first;
  assign place_load    = scale_valid & place_open;
  assign dispatch_load = place_valid & dispatch_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid    <= 1'b0;
      place_valid    <= 1'b0;
      dispatch_valid <= 1'b0;
      proj_valid     <= 1'b0;
    end else begin
      if (scale_open)
        scale_valid <= item_take;
      if (place_open)
        place_valid <= scale_valid;
      if (dispatch_open) begin
        dispatch_valid <= place_valid;
        proj_valid     <= place_valid & |dispatch_mask;
      end
    end
  end

  // ---------------------------------------------------------------- scale stage
  // A next vector moves by (p - 4) v, formed as p v - 4 v. The sums wrap in
  // their own width, which holds the final product.
  logic signed [10:0]    vx;
  logic signed [9:0]     vy;
  logic signed [9:0]     vy_clamped;
  logic signed [12:0]    vx_wide;
  logic signed [12:0]    move_x;
  logic signed [9:0]     move_y;
  logic                  scale_clk;

  logic                  scale_token;
  logic                  scale_row_last;
  logic [SLOT_BITS-1:0]  scale_candidate;
  logic signed [12:0]    scale_move_x;
  logic signed [9:0]     scale_move_y;
  logic [7:0]            scale_x;
  logic [7:0]            scale_y;
  logic [ROW_BITS-1:0]   scale_row;
  logic [4:0]            scale_row17;
  logic [7:0]            scale_width;
  logic [7:0]            scale_height;

  assign vx = item_vector[SLOT_VX_H:SLOT_VX_L];
  assign vy = item_vector[SLOT_VY_H:SLOT_VY_L];

  // Vertical clamp
  always_comb begin
    if (vy > 10'sd144)
      vy_clamped = 10'sd144;
    else if (vy < -10'sd144)
      vy_clamped = -10'sd144;
    else
      vy_clamped = vy;
  end

  // Shift and add
  assign vx_wide = 13'(vx);
  assign move_x  = (field_phase[0] ? vx_wide : 13'sd0)
                 + (field_phase[1] ? (vx_wide <<< 1) : 13'sd0)
                 - (item_from_next ? (vx_wide <<< 2) : 13'sd0);
  assign move_y  = (field_phase[0] ? vy_clamped : 10'sd0)
                 + (field_phase[1] ? (vy_clamped <<< 1) : 10'sd0)
                 - (item_from_next ? (vy_clamped <<< 2) : 10'sd0);

  clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (item_take),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_token     <= item_token;
    scale_row_last  <= item_row_last;
    scale_candidate <= {~item_from_next, item_from_next, item_vector};
    scale_move_x    <= move_x;
    scale_move_y    <= move_y;
    scale_x         <= item_x;
    scale_y         <= item_y;
    scale_row       <= item_row;
    scale_row17     <= item_row17;
    scale_width     <= field_width;
    scale_height    <= field_height;
  end

  // ---------------------------------------------------------------- footprint stage
  // The landing point is 128 times the block plus the move, so the move's
  // upper bits give the block offset and its lower seven bits tell whether
  // the square reaches into the next column or row.
  logic signed [5:0]     column_shift;
  logic signed [2:0]     row_shift;
  logic signed [9:0]     column0;
  logic signed [9:0]     column1;
  logic signed [8:0]     row0;
  logic signed [8:0]     row1;
  logic                  column_straddle;
  logic                  row_straddle;
  logic                  column0_in;
  logic                  column1_in;
  logic                  row0_in;
  logic                  row1_in;
  logic                  place_clk;

  logic                  place_row_last;
  logic [ROW_BITS-1:0]   place_row;
  logic [SLOT_BITS-1:0]  place_candidate;
  logic [7:0]            place_column0;
  logic [7:0]            place_column1;
  logic [3:0]            place_corner;
  logic [4:0]            place_row0_mod17;
  logic [4:0]            place_row1_mod17;
  logic [1:0]            place_row0_mod4;

  assign column_shift    = scale_move_x[12:7];
  assign row_shift       = scale_move_y[9:7];
  assign column_straddle = |scale_move_x[6:0];
  assign row_straddle    = |scale_move_y[6:0];

  // Covered blocks
  assign column0 = $signed({2'b00, scale_x}) + 10'(column_shift);
  assign column1 = column0 + 10'sd1;
  assign row0    = $signed({1'b0, scale_y}) + 9'(row_shift);
  assign row1    = row0 + 9'sd1;

  // Field edges
  assign column0_in = ~scale_token & (column0 >= 10'sd0) & (column0 < $signed({2'b00, scale_width}));
  assign column1_in = ~scale_token & column_straddle & (column1 >= 10'sd0) & (column1 < $signed({2'b00, scale_width}));
  assign row0_in    = (row0 >= 9'sd0) & (row0 < $signed({1'b0, scale_height}));
  assign row1_in    = row_straddle & (row1 >= 9'sd0) & (row1 < $signed({1'b0, scale_height}));

  clock_gate u_place_gate (
    .clk     (clk),
    .enable  (place_load),
    .scan_en (scan_en),
    .gclk    (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_row_last   <= scale_row_last;
    place_row        <= scale_row;
    place_candidate  <= scale_candidate;
    place_column0    <= column0[7:0];
    place_column1    <= column1[7:0];
    place_corner[0]  <= row0_in & column0_in;
    place_corner[1]  <= row0_in & column1_in;
    place_corner[2]  <= row1_in & column0_in;
    place_corner[3]  <= row1_in & column1_in;
    place_row0_mod17 <= mod17_add(scale_row17, 6'(row_shift));
    place_row1_mod17 <= mod17_add(scale_row17, 6'(row_shift) + 6'sd1);
    place_row0_mod4  <= scale_row[1:0] + 2'(row_shift);
  end

  // ---------------------------------------------------------------- bank mapping stage
  // Corner {row, column} lands in bank first_bank + 2 row + column, so every
  // bank takes at most one corner.
  logic [2:0]               first_bank;
  logic [3:0][8:0]          corner_addr;
  logic [PF_BANKS-1:0][2:0] bank_offset;
  logic [PF_BANKS-1:0][8:0] dispatch_addr;
  logic                     dispatch_clk;
  logic                     dispatch_row_last;
  logic [ROW_BITS-1:0]      dispatch_row;

  assign first_bank = pf_bank(place_column0, place_row0_mod4);

  assign corner_addr[0] = pf_addr(place_row0_mod17, place_column0);
  assign corner_addr[1] = pf_addr(place_row0_mod17, place_column1);
  assign corner_addr[2] = pf_addr(place_row1_mod17, place_column0);
  assign corner_addr[3] = pf_addr(place_row1_mod17, place_column1);

  always_comb begin
    for (int bank = 0; bank < PF_BANKS; bank++) begin
      bank_offset[bank]   = 3'(bank) - first_bank;
      dispatch_mask[bank] = ~bank_offset[bank][2] & place_corner[bank_offset[bank][1:0]];
      dispatch_addr[bank] = corner_addr[bank_offset[bank][1:0]];
    end
  end

  clock_gate u_dispatch_gate (
    .clk     (clk),
    .enable  (dispatch_load),
    .scan_en (scan_en),
    .gclk    (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_row_last <= place_row_last;
    dispatch_row      <= place_row;
    proj_cand         <= place_candidate;
    proj_mask         <= dispatch_mask;
    proj_addr         <= dispatch_addr;
  end

  // ---------------------------------------------------------------- row report
  // A row counts as projected four cycles after its last update was granted,
  // when that update has been written. A later row replaces a pending report.
  logic [1:0]            report_wait;
  logic [ROW_BITS-1:0]   report_row;
  logic                  report_load;

  assign report_load = dispatch_leave & dispatch_row_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_wait    <= 2'd0;
      rows_projected <= '0;
    end else begin
      if (report_load)
        report_wait <= 2'd3;
      else if (report_wait != 2'd0)
        report_wait <= report_wait - 2'd1;
      if (report_wait == 2'd1 & ~report_load)
        rows_projected <= report_row;
    end
  end

  always_ff @(posedge clk) begin
    if (report_load)
      report_row <= dispatch_row + 16'd1;
  end

endmodule
