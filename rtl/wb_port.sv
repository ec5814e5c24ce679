// ============================================================================
// wb_port.sv : winner banks of one voting pass
// ============================================================================

module wb_port #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PASS = 1
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // winner writes, port A
  input  logic        wr_en,
  input  logic [1:0]  wr_row,
  input  logic [7:0]  wr_x,
  input  logic [31:0] wr_data,

  // reads, port B
  input  logic [1:0]  rd_en,
  input  logic [1:0]  rd_half,
  input  logic [7:0]  rd_x,

  // BIST, one set for each macro port
  input  logic        bist_en_0a,
  input  logic        bist_men_0a,
  input  logic        bist_wen_0a,
  input  logic        bist_ren_0a,
  input  logic [8:0]  bist_addr_0a,
  input  logic [31:0] bist_din_0a,
  input  logic        bist_en_0b,
  input  logic        bist_men_0b,
  input  logic        bist_wen_0b,
  input  logic        bist_ren_0b,
  input  logic [8:0]  bist_addr_0b,
  input  logic [31:0] bist_din_0b,
  input  logic        bist_en_1a,
  input  logic        bist_men_1a,
  input  logic        bist_wen_1a,
  input  logic        bist_ren_1a,
  input  logic [8:0]  bist_addr_1a,
  input  logic [31:0] bist_din_1a,
  input  logic        bist_en_1b,
  input  logic        bist_men_1b,
  input  logic        bist_wen_1b,
  input  logic        bist_ren_1b,
  input  logic [8:0]  bist_addr_1b,
  input  logic [31:0] bist_din_1b,

  output logic [31:0] rd_data_0a,
  output logic [31:0] rd_data_0b,
  output logic [31:0] rd_data_1a,
  output logic [31:0] rd_data_1b
);

  import vfi_pkg::*;

  logic [8:0] wr_addr;
  logic [8:0] rd_addr_0;
  logic [8:0] rd_addr_1;
  logic [1:0] cap_en;

  // ---------------------------------------------------------------- address mapping
  // Bank is R mod 2, bit 1 of R selects the half of the bank.
  assign wr_addr   = wb_addr(wr_row[1], wr_x);
  assign rd_addr_0 = wb_addr(rd_half[0], rd_x);
  assign rd_addr_1 = wb_addr(rd_half[1], rd_x);

  // ---------------------------------------------------------------- read capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_en <= 2'b00;
    end else begin
      cap_en <= rd_en;
    end
  end

  // ---------------------------------------------------------------- banks
  sram_wb u_ram_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .men_a       (wr_en & ~wr_row[0]),
    .wen_a       (1'b1),
    .ren_a       (1'b0),
    .addr_a      (wr_addr),
    .din_a       (wr_data),
    .cap_en_a    (1'b0),
    .bist_en_a   (bist_en_0a),
    .bist_men_a  (bist_men_0a),
    .bist_wen_a  (bist_wen_0a),
    .bist_ren_a  (bist_ren_0a),
    .bist_addr_a (bist_addr_0a),
    .bist_din_a  (bist_din_0a),
    .rd_data_a   (rd_data_0a),
    .men_b       (rd_en[0]),
    .wen_b       (1'b0),
    .ren_b       (1'b1),
    .addr_b      (rd_addr_0),
    .din_b       (32'd0),
    .cap_en_b    (cap_en[0]),
    .bist_en_b   (bist_en_0b),
    .bist_men_b  (bist_men_0b),
    .bist_wen_b  (bist_wen_0b),
    .bist_ren_b  (bist_ren_0b),
    .bist_addr_b (bist_addr_0b),
    .bist_din_b  (bist_din_0b),
    .rd_data_b   (rd_data_0b)
  );

  sram_wb u_ram_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .men_a       (wr_en & wr_row[0]),
    .wen_a       (1'b1),
    .ren_a       (1'b0),
    .addr_a      (wr_addr),
    .din_a       (wr_data),
    .cap_en_a    (1'b0),
    .bist_en_a   (bist_en_1a),
    .bist_men_a  (bist_men_1a),
    .bist_wen_a  (bist_wen_1a),
    .bist_ren_a  (bist_ren_1a),
    .bist_addr_a (bist_addr_1a),
    .bist_din_a  (bist_din_1a),
    .rd_data_a   (rd_data_1a),
    .men_b       (rd_en[1]),
    .wen_b       (1'b0),
    .ren_b       (1'b1),
    .addr_b      (rd_addr_1),
    .din_b       (32'd0),
    .cap_en_b    (cap_en[1]),
    .bist_en_b   (bist_en_1b),
    .bist_men_b  (bist_men_1b),
    .bist_wen_b  (bist_wen_1b),
    .bist_ren_b  (bist_ren_1b),
    .bist_addr_b (bist_addr_1b),
    .bist_din_b  (bist_din_1b),
    .rd_data_b   (rd_data_1b)
  );

endmodule
