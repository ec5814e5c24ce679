// ============================================================================
// sram_pf.sv : projected-field SRAM with read capture register
// ============================================================================

module sram_pf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic        cap_en,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] rd_data
);

  logic [63:0] dout;
  logic        capture_clk;
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic        macro_bist_men;

  // ---------------------------------------------------------------- shift guard
  // Second review S3: the macro is off while the scan chains shift, whatever
  // the shifting registers drive onto its pins, so that a scan pattern can
  // write a word through the functional pins in one load and read it back in a
  // later one (specification, production test of the macros' functional pins).
  assign macro_men      = men & ~scan_en;
  assign macro_bist_men = bist_men & ~scan_en;

  // ---------------------------------------------------------------- idle enables
  // WEN or REN high with MEN low still costs clock energy in the macro, so
  // both follow the guarded MEN. The BIST WEN and REN are left as driven,
  // because MBIST holds them low outside a run.
  assign macro_wen = wen & macro_men;
  assign macro_ren = ren & macro_men;

  // ---------------------------------------------------------------- macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ---------------------------------------------------------------- capture register
  // The read takes most of the period at the slow corner, so DOUT loads this
  // register and nothing else.
  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (cap_en | bist_en),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk)
    rd_data <= dout;

endmodule
