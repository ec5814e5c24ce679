// ============================================================================
// vfi_pkg.sv : shared sizes, word layouts and bank mapping
// ============================================================================

package vfi_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int WIDTH_MAX      = 240;
  localparam int HEIGHT_MAX     = 135;
  localparam int WIDTH_MIN      = 8;
  localparam int HEIGHT_MIN     = 8;
  localparam int PF_BANKS       = 8;
  localparam int PF_ROWS        = 17;
  localparam int PF_WORDS_ROW   = 30;
  localparam int PF_WORDS_USED  = PF_ROWS * PF_WORDS_ROW;
  localparam int WB_ROW_WORDS   = 240;
  localparam int BLANK_ROWS     = 4;
  localparam int ROW_BITS       = 16;

  localparam logic [7:0] WIDTH_RESET     = 8'd240;
  localparam logic [7:0] HEIGHT_RESET    = 8'd135;
  localparam logic [5:0] THRESHOLD_RESET = 6'd16;

  // ---------------------------------------------------------------- slot layout
  localparam int SLOT_BITS = 31;
  localparam int SLOT_PREV = 30;
  localparam int SLOT_NEXT = 29;
  localparam int SLOT_VX_H = 28;
  localparam int SLOT_VX_L = 18;
  localparam int SLOT_VY_H = 17;
  localparam int SLOT_VY_L = 8;
  localparam int SLOT_ER_H = 7;
  localparam int SLOT_ER_L = 0;

  // ---------------------------------------------------------------- stream and winner word layout
  localparam int WORD_VX_H = 31;
  localparam int WORD_VX_L = 21;
  localparam int WORD_VY_H = 20;
  localparam int WORD_VY_L = 11;
  localparam int WORD_ER_H = 10;
  localparam int WORD_ER_L = 3;
  localparam int WORD_PREV = 2;
  localparam int WORD_NEXT = 1;
  localparam int WORD_FIRST = 0;

  localparam logic [1:0] LABEL_NORMAL    = 2'b00;
  localparam logic [1:0] LABEL_COVERED   = 2'b01;
  localparam logic [1:0] LABEL_UNCOVERED = 2'b10;

  // ---------------------------------------------------------------- bank mapping
  // PF bank of column x in a row whose running count has low bits r_mod4
  function automatic logic [2:0] pf_bank(input logic [7:0] x, input logic [1:0] r_mod4);
    pf_bank = x[2:0] + {r_mod4, 1'b0};
  endfunction

  // PF word address of column x in a row whose running count mod 17 is r_mod17
  function automatic logic [8:0] pf_addr(input logic [4:0] r_mod17, input logic [7:0] x);
    pf_addr = 9'(r_mod17 * 5'd30) + 9'(x[7:3]);
  endfunction

  // WB bank is R mod 2, and the row half within the bank is bit 1 of R
  function automatic logic [8:0] wb_addr(input logic r_bit1, input logic [7:0] x);
    wb_addr = (r_bit1 ? 9'd240 : 9'd0) + 9'(x);
  endfunction

  // row count mod 17 moved by a small signed step
  function automatic logic [4:0] mod17_add(input logic [4:0] r_mod17, input logic signed [5:0] step);
    logic signed [6:0] sum;
    sum = $signed({2'b00, r_mod17}) + 7'(step);
    if (sum >= 7'sd17)
      mod17_add = 5'(sum - 7'sd17);
    else if (sum < 7'sd0)
      mod17_add = 5'(sum + 7'sd17);
    else
      mod17_add = 5'(sum);
  endfunction

endpackage
