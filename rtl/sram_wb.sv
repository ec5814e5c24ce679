// ============================================================================
// sram_wb.sv : winner bank macro with capture registers
// ============================================================================

module sram_wb (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        men_a,
  input  logic        wen_a,
  input  logic        ren_a,
  input  logic [8:0]  addr_a,
  input  logic [31:0] din_a,
  input  logic        cap_en_a,
  input  logic        bist_en_a,
  input  logic        bist_men_a,
  input  logic        bist_wen_a,
  input  logic        bist_ren_a,
  input  logic [8:0]  bist_addr_a,
  input  logic [31:0] bist_din_a,
  output logic [31:0] rd_data_a,

  input  logic        men_b,
  input  logic        wen_b,
  input  logic        ren_b,
  input  logic [8:0]  addr_b,
  input  logic [31:0] din_b,
  input  logic        cap_en_b,
  input  logic        bist_en_b,
  input  logic        bist_men_b,
  input  logic        bist_wen_b,
  input  logic        bist_ren_b,
  input  logic [8:0]  bist_addr_b,
  input  logic [31:0] bist_din_b,
  output logic [31:0] rd_data_b
);

  logic [31:0] dout_a;
  logic [31:0] dout_b;
  logic        gclk_a;
  logic        gclk_b;
  logic        macro_men_a;
  logic        macro_men_b;
  logic        macro_wen_a;
  logic        macro_wen_b;
  logic        macro_ren_a;
  logic        macro_ren_b;
  logic        macro_bist_men_a;
  logic        macro_bist_men_b;

  // ---------------------------------------------------------------- shift guard
  // Second review S3: both ports are off while the scan chains shift, whatever
  // the shifting registers drive onto their pins, so that a scan pattern can
  // write a word through the functional pins in one load and read it back in a
  // later one (specification, production test of the macros' functional pins).
  assign macro_men_a      = men_a & ~scan_en;
  assign macro_men_b      = men_b & ~scan_en;
  assign macro_bist_men_a = bist_men_a & ~scan_en;
  assign macro_bist_men_b = bist_men_b & ~scan_en;

  // ---------------------------------------------------------------- idle enables
  // A tied WEN or REN with MEN low still costs clock energy in the macro, so
  // every enable follows its port's guarded MEN. The BIST WEN and REN are left
  // as driven, because MBIST holds them low outside a run.
  assign macro_wen_a = wen_a & macro_men_a;
  assign macro_wen_b = wen_b & macro_men_b;
  assign macro_ren_a = ren_a & macro_men_a;
  assign macro_ren_b = ren_b & macro_men_b;

  // ---------------------------------------------------------------- macro
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men_a),
    .A_WEN       (macro_wen_a),
    .A_REN       (macro_ren_a),
    .A_ADDR      (addr_a),
    .A_DIN       (din_a),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_a),
    .A_BIST_MEN  (macro_bist_men_a),
    .A_BIST_WEN  (bist_wen_a),
    .A_BIST_REN  (bist_ren_a),
    .A_BIST_ADDR (bist_addr_a),
    .A_BIST_DIN  (bist_din_a),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (macro_men_b),
    .B_WEN       (macro_wen_b),
    .B_REN       (macro_ren_b),
    .B_ADDR      (addr_b),
    .B_DIN       (din_b),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_b),
    .B_BIST_MEN  (macro_bist_men_b),
    .B_BIST_WEN  (bist_wen_b),
    .B_BIST_REN  (bist_ren_b),
    .B_BIST_ADDR (bist_addr_b),
    .B_BIST_DIN  (bist_din_b),
    .B_BIST_BM   ({32{1'b1}})
  );

  // ---------------------------------------------------------------- capture registers
  // The read takes most of the cycle at the slow corner, so DOUT feeds
  // nothing but these registers.
  clock_gate u_gate_a (
    .clk     (clk),
    .enable  (cap_en_a | bist_en_a),
    .scan_en (scan_en),
    .gclk    (gclk_a)
  );

  clock_gate u_gate_b (
    .clk     (clk),
    .enable  (cap_en_b | bist_en_b),
    .scan_en (scan_en),
    .gclk    (gclk_b)
  );

  always_ff @(posedge gclk_a) begin
    rd_data_a <= dout_a;
  end

  always_ff @(posedge gclk_b) begin
    rd_data_b <= dout_b;
  end

endmodule
