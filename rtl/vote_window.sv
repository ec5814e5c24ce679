// ============================================================================
// vote_window.sv : neighbourhood window and column fetch of one pass
// ============================================================================

module vote_window #(
  parameter int PASS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  hold,

  // period description from the vote array
  input  logic                  run_start,
  input  logic [1:0]            run_r4,
  input  logic [4:0]            run_r17,
  input  logic signed [8:0]     run_y,
  input  logic [7:0]            run_width,
  input  logic [7:0]            run_height,

  // block sequencing
  input  logic                  advance,
  output logic                  ready,
  output logic [8:0][30:0]      voters,
  output logic [1:0][30:0]      own,

  // projected-field reads through the vote array
  output logic                  fetch_valid,
  output logic [2:0]            fetch_lane_en,
  output logic [2:0][2:0]       fetch_bank,
  output logic [2:0][8:0]       fetch_addr,
  input  logic                  fetch_grant,
  input  logic                  rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0][63:0]      rsp_data,

  // winner reads from the previous pass, passes 2 and 3
  output logic [1:0]            wb_rd_en,
  output logic [1:0]            wb_rd_half,
  output logic [7:0]            wb_rd_x,
  input  logic [31:0]           wb_rd_data_0,
  input  logic [31:0]           wb_rd_data_1
  /* verilator lint_on UNUSEDSIGNAL */
);

  import vfi_pkg::*;

  localparam int ROW_OFFSET = 2 * (PASS - 1);
  localparam int ROWS_READ  = (PASS == 1) ? 3 : 1;

  // WB word to slot layout
  function automatic logic [30:0] winner_slot(input logic [31:0] word);
    winner_slot = {word[WORD_PREV], word[WORD_NEXT], word[WORD_VX_H:WORD_ER_L]};
  endfunction

  // ---------------------------------------------------------------- period registers
  logic                      active;
  logic                      above_in;
  logic                      below_in;
  logic [7:0]                width;
  logic [1:0]                centre_r4;
  logic [ROWS_READ-1:0][8:0] row_base;

  logic signed [8:0]         pass_y;
  logic [4:0]                pass_r17;

  assign pass_y   = run_y - 9'(ROW_OFFSET);
  assign pass_r17 = mod17_add(run_r17, -6'(ROW_OFFSET));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      above_in  <= 1'b0;
      below_in  <= 1'b0;
      width     <= 8'd0;
      centre_r4 <= 2'd0;
      row_base  <= '0;
    end else if (run_start) begin
      active    <= (pass_y >= 9'sd0) && (pass_y < $signed({1'b0, run_height}));
      above_in  <= pass_y >= 9'sd1;
      below_in  <= (pass_y + 9'sd1) < $signed({1'b0, run_height});
      width     <= run_width;
      centre_r4 <= run_r4 - 2'(ROW_OFFSET);
      for (int row = 0; row < ROWS_READ; row++) begin
        row_base[row] <= pf_addr(mod17_add(pass_r17, 6'(row - ROWS_READ / 2)), 8'd0);
      end
    end
  end

  // R mod 4 of the rows above and below
  logic [2:0][1:0] row_r4;

  assign row_r4[0] = centre_r4 - 2'd1;
  assign row_r4[1] = centre_r4;
  assign row_r4[2] = centre_r4 + 2'd1;

  // ---------------------------------------------------------------- column control
  // fetch_index is the column being fetched plus one, so that column -1,
  // which only clears the left edge of the window, is index 0.
  logic [7:0] fetch_index;
  logic [1:0] credit;
  logic       buffer_full;
  logic       shift;
  logic       more_blocks;
  logic       fetching;
  logic       column_in;
  logic [7:0] column;

  assign more_blocks = advance && (fetch_index <= width + 8'd1);
  assign shift       = buffer_full && ((credit != 2'd0) || more_blocks);
  assign fetching    = active && !hold && !buffer_full && (fetch_index <= width + 8'd1);
  assign column      = fetch_index - 8'd1;
  assign column_in   = (fetch_index != 8'd0) && (fetch_index <= width);
  assign ready       = active && (credit == 2'd0) && !advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= 8'd0;
      credit      <= 2'd0;
    end else if (run_start) begin
      fetch_index <= 8'd0;
      credit      <= 2'd3;
    end else begin
      if (shift) begin
        fetch_index <= fetch_index + 8'd1;
      end
      credit <= credit + 2'(more_blocks) - 2'(shift);
    end
  end

  // ---------------------------------------------------------------- window shift
  logic [2:0][2:0][30:0] grid;
  logic [2:0][30:0]      buffer;
  logic                  grid_clk;

  clock_gate u_gate_grid (
    .clk     (clk),
    .enable  (shift),
    .scan_en (scan_en),
    .gclk    (grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    for (int row = 0; row < 3; row++) begin
      grid[row][0] <= grid[row][1];
      grid[row][1] <= grid[row][2];
      grid[row][2] <= buffer[row];
    end
  end

  for (genvar position = 0; position < 9; position++) begin : g_voters
    assign voters[position] = grid[position / 3][position % 3];
  end

  // ---------------------------------------------------------------- fetch
  if (PASS == 1) begin : g_rows_from_pf

    // Slot 0 of rows a-1, a and a+1 is the pass-0 winner. Slot 1 of row a
    // follows the column to the centre, where it becomes the second own slot.
    logic        request;
    logic        waiting;
    logic        load;
    logic [30:0] buffer_slot1;
    logic [30:0] next_slot1;
    logic [30:0] own_slot1;
    logic        buffer_clk;

    assign fetch_valid = request;
    assign load        = (fetching && !request && !waiting && !column_in) || (waiting && rsp_valid);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request     <= 1'b0;
        waiting     <= 1'b0;
        buffer_full <= 1'b0;
      end else if (run_start) begin
        request     <= 1'b0;
        waiting     <= 1'b0;
        buffer_full <= 1'b0;
      end else begin
        if (fetching && !request && !waiting && column_in) begin
          request <= 1'b1;
        end else if (fetch_grant) begin
          request <= 1'b0;
        end
        if (fetch_grant) begin
          waiting <= 1'b1;
        end else if (rsp_valid) begin
          waiting <= 1'b0;
        end
        if (load) begin
          buffer_full <= 1'b1;
        end else if (shift) begin
          buffer_full <= 1'b0;
        end
      end
    end

    for (genvar lane = 0; lane < 3; lane++) begin : g_lanes
      assign fetch_lane_en[lane] = (lane == 0) ? above_in : (lane == 2) ? below_in : 1'b1;
      assign fetch_bank[lane]    = pf_bank(column, row_r4[lane]);
      assign fetch_addr[lane]    = row_base[lane] + 9'(column[7:3]);
    end

    clock_gate u_gate_buffer (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (buffer_clk)
    );

    // Disabled lanes return zero, so only a column outside the field is masked here.
    always_ff @(posedge buffer_clk) begin
      for (int row = 0; row < 3; row++) begin
        buffer[row] <= waiting ? rsp_data[row][30:0] : 31'd0;
      end
      buffer_slot1 <= waiting ? rsp_data[1][61:31] : 31'd0;
    end

    always_ff @(posedge grid_clk) begin
      next_slot1 <= buffer_slot1;
      own_slot1  <= next_slot1;
    end

    assign own[0]     = grid[1][1];
    assign own[1]     = own_slot1;
    assign wb_rd_en   = 2'b00;
    assign wb_rd_half = 2'b00;
    assign wb_rd_x    = 8'd0;

  end else begin : g_rows_from_wb

    // The own projected-field word trails the winner column by one, and
    // pass 3 clears it with the read.
    logic             own_request;
    logic             own_waiting;
    logic             own_done;
    logic             own_load;
    logic             own_column_in;
    logic [7:0]       own_column;
    logic [1:0][30:0] own_buffer;
    logic [1:0][30:0] own_slots;
    logic             own_clk;

    assign own_column    = fetch_index - 8'd2;
    assign own_column_in = (fetch_index >= 8'd2) && (fetch_index <= width + 8'd1);
    assign own_load      = (fetching && !own_done && !own_request && !own_waiting && !own_column_in)
                         || (own_waiting && rsp_valid);

    assign fetch_valid   = own_request;
    assign fetch_lane_en = 3'b001;
    assign fetch_bank    = {3'd0, 3'd0, pf_bank(own_column, row_r4[1])};
    assign fetch_addr    = {9'd0, 9'd0, row_base[0] + 9'(own_column[7:3])};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        own_request <= 1'b0;
        own_waiting <= 1'b0;
        own_done    <= 1'b0;
      end else if (run_start) begin
        own_request <= 1'b0;
        own_waiting <= 1'b0;
        own_done    <= 1'b0;
      end else begin
        if (fetching && !own_done && !own_request && !own_waiting && own_column_in) begin
          own_request <= 1'b1;
        end else if (fetch_grant) begin
          own_request <= 1'b0;
        end
        if (fetch_grant) begin
          own_waiting <= 1'b1;
        end else if (rsp_valid) begin
          own_waiting <= 1'b0;
        end
        if (own_load) begin
          own_done <= 1'b1;
        end else if (shift) begin
          own_done <= 1'b0;
        end
      end
    end

    clock_gate u_gate_own (
      .clk     (clk),
      .enable  (own_load),
      .scan_en (scan_en),
      .gclk    (own_clk)
    );

    always_ff @(posedge own_clk) begin
      own_buffer[0] <= own_waiting ? rsp_data[0][30:0] : 31'd0;
      own_buffer[1] <= own_waiting ? rsp_data[0][61:31] : 31'd0;
    end

    always_ff @(posedge grid_clk) begin
      own_slots <= own_buffer;
    end

    assign own = own_slots;

    // Rows q-1 and q+1 share a bank, so row q and row q-1 are read first
    // and row q+1 one cycle later.
    logic       winner_busy;
    logic       winner_done;
    logic [1:0] winner_step;
    logic       centre_bank;
    logic       upper_load;
    logic       lower_load;
    logic       start_reads;
    logic       upper_clk;
    logic       lower_clk;

    assign centre_bank = centre_r4[0];
    assign start_reads = fetching && !winner_done && !winner_busy;
    assign upper_load  = (start_reads && !column_in) || (winner_busy && (winner_step == 2'd2));
    assign lower_load  = (start_reads && !column_in) || (winner_busy && (winner_step == 2'd3));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        winner_busy <= 1'b0;
        winner_done <= 1'b0;
        winner_step <= 2'd0;
      end else if (run_start) begin
        winner_busy <= 1'b0;
        winner_done <= 1'b0;
        winner_step <= 2'd0;
      end else begin
        if (start_reads && column_in) begin
          winner_busy <= 1'b1;
        end else if (winner_step == 2'd3) begin
          winner_busy <= 1'b0;
        end
        if (winner_busy) begin
          winner_step <= winner_step + 2'd1;
        end
        if (lower_load) begin
          winner_done <= 1'b1;
        end else if (shift) begin
          winner_done <= 1'b0;
        end
      end
    end

    // read pins
    always_comb begin
      wb_rd_en   = 2'b00;
      wb_rd_half = 2'b00;
      if (winner_busy && (winner_step == 2'd0)) begin
        wb_rd_en[centre_bank]    = 1'b1;
        wb_rd_en[~centre_bank]   = above_in;
        wb_rd_half[centre_bank]  = row_r4[1][1];
        wb_rd_half[~centre_bank] = row_r4[0][1];
      end else if (winner_busy && (winner_step == 2'd1)) begin
        wb_rd_en[~centre_bank]   = below_in;
        wb_rd_half[~centre_bank] = row_r4[2][1];
      end
    end

    assign wb_rd_x = column;

    // buffer rows
    logic [31:0] centre_word;
    logic [31:0] other_word;

    assign centre_word = centre_bank ? wb_rd_data_1 : wb_rd_data_0;
    assign other_word  = centre_bank ? wb_rd_data_0 : wb_rd_data_1;

    clock_gate u_gate_upper (
      .clk     (clk),
      .enable  (upper_load),
      .scan_en (scan_en),
      .gclk    (upper_clk)
    );

    clock_gate u_gate_lower (
      .clk     (clk),
      .enable  (lower_load),
      .scan_en (scan_en),
      .gclk    (lower_clk)
    );

    logic [1:0][30:0] upper_rows;
    logic [30:0]      lower_row;

    always_ff @(posedge upper_clk) begin
      upper_rows[0] <= (winner_busy && above_in) ? winner_slot(other_word) : 31'd0;
      upper_rows[1] <= winner_busy ? winner_slot(centre_word) : 31'd0;
    end

    always_ff @(posedge lower_clk) begin
      lower_row <= (winner_busy && below_in) ? winner_slot(other_word) : 31'd0;
    end

    assign buffer = {lower_row, upper_rows};

    assign buffer_full = own_done && winner_done;

  end

endmodule
