// ============================================================================
// pf_rmw.sv : read-modify-write slice of one projected-field bank
// ============================================================================

module pf_rmw
  import vfi_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                frame_phase,
  input  logic [PF_BANKS-1:0]       bank_read,
  input  logic [PF_BANKS-1:0]       bank_write,
  input  logic [PF_BANKS-1:0]       bank_merge,
  input  logic [PF_BANKS-1:0][8:0]  bank_addr,
  input  logic [SLOT_BITS-1:0]      bank_cand,
  input  logic                      bist_en,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [8:0]                bist_addr,
  input  logic [63:0]               bist_din,
  output logic [63:0]               rd_data
);

  localparam logic [1:0] PHASE_R0 = 2'd0;
  localparam logic [1:0] PHASE_R1 = 2'd1;
  localparam logic [1:0] PHASE_W0 = 2'd2;
  localparam logic [1:0] PHASE_W1 = 2'd3;

  // ---------------------------------------------------------------- frame phase copy
  // The bank runs on its own copy of the shared phase counter, so the merge
  // selects start from a flip-flop beside the macro, not from the far counter.
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= PHASE_R0;
    else
      phase <= frame_phase + 2'd1;
  end

  // ---------------------------------------------------------------- slot registers
  // Slot 0 is loaded in W1 and serves R0 and W0 of the next frame, slot 1 is
  // loaded in R0 and serves R1 and W1.
  logic [1:0]                  slot_load;
  logic [1:0]                  slot_gate_en;
  logic [1:0]                  slot_clk;
  logic [1:0]                  slot_read;
  logic [1:0]                  slot_write;
  logic [1:0]                  slot_merge;
  logic [1:0][8:0]             slot_addr;
  logic [1:0][SLOT_BITS-1:0]   slot_candidate;

  assign slot_load[0] = phase == PHASE_W1;
  assign slot_load[1] = phase == PHASE_R0;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot

    assign slot_gate_en[slot] = slot_load[slot] & (bank_read[BANK] | bank_write[BANK]);

    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (slot_gate_en[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk[slot])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_read[slot]  <= 1'b0;
        slot_write[slot] <= 1'b0;
        slot_merge[slot] <= 1'b0;
      end else if (slot_load[slot]) begin
        slot_read[slot]  <= bank_read[BANK];
        slot_write[slot] <= bank_write[BANK];
        slot_merge[slot] <= bank_merge[BANK];
      end
    end

    logic [8:0]            held_addr;
    logic [SLOT_BITS-1:0]  held_candidate;

    always_ff @(posedge slot_clk[slot]) begin
      held_addr      <= bank_addr[BANK];
      held_candidate <= bank_cand;
    end

    assign slot_addr[slot]      = held_addr;
    assign slot_candidate[slot] = held_candidate;

  end

  // ---------------------------------------------------------------- macro pins
  logic                  slot;
  logic                  write_half;
  logic                  mem_men;
  logic                  mem_wen;
  logic                  mem_ren;
  logic [8:0]            mem_addr;
  logic [63:0]           mem_din;
  logic                  cap_en;
  logic                  write_skip;

  assign slot       = phase[0];
  assign write_half = phase[1];

  assign mem_addr = slot_addr[slot];
  assign mem_men  = write_half ? slot_write[slot] & ~write_skip : slot_read[slot];
  assign mem_wen  = write_half & slot_write[slot] & ~write_skip;
  assign mem_ren  = ~write_half & slot_read[slot];

  // Read data of slot 0 arrives in R1, that of slot 1 in W0.
  assign cap_en = (phase == PHASE_R1 & slot_read[0]) | (phase == PHASE_W0 & slot_read[1]);

  // ---------------------------------------------------------------- pair bypass
  // Slot 1 reads its word before slot 0 of the same frame writes it, so a
  // matching pair of updates takes slot 0's result from this register in W1.
  logic                  pair_hit;
  logic                  pair_bypass;
  logic                  bypass_clk;
  logic [61:0]           bypass_word;

  assign pair_hit = phase == PHASE_W0 & slot_write[0] & slot_merge[1] & (slot_addr[0] == slot_addr[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_bypass <= 1'b0;
    else
      pair_bypass <= pair_hit;
  end

  clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (pair_hit),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk)
    bypass_word <= mem_din[61:0];

  // ---------------------------------------------------------------- merge and ordered insert
  logic [61:0]           old_word;
  logic [SLOT_BITS-1:0]  update;
  logic [SLOT_BITS-1:0]  old0;
  logic [SLOT_BITS-1:0]  old1;
  logic [SLOT_BITS-1:0]  merged0;
  logic [SLOT_BITS-1:0]  merged1;
  logic [SLOT_BITS-1:0]  new0;
  logic [SLOT_BITS-1:0]  new1;
  logic                  empty0;
  logic                  empty1;
  logic                  match0;
  logic                  match1;
  logic                  below0;
  logic                  below1;
  logic                  adds0;
  logic                  adds1;
  logic                  unchanged;

  assign old_word = pair_bypass ? bypass_word : rd_data[61:0];
  assign update   = slot_candidate[slot];
  assign old0     = old_word[SLOT_BITS-1:0];
  assign old1     = old_word[2*SLOT_BITS-1:SLOT_BITS];

  assign empty0 = ~(old0[SLOT_PREV] | old0[SLOT_NEXT]);
  assign empty1 = ~(old1[SLOT_PREV] | old1[SLOT_NEXT]);
  assign match0 = ~empty0 & (old0[SLOT_VX_H:SLOT_VY_L] == update[SLOT_VX_H:SLOT_VY_L]);
  assign match1 = ~empty1 & (old1[SLOT_VX_H:SLOT_VY_L] == update[SLOT_VX_H:SLOT_VY_L]);
  assign below0 = update[SLOT_ER_H:SLOT_ER_L] < old0[SLOT_ER_H:SLOT_ER_L];
  assign below1 = update[SLOT_ER_H:SLOT_ER_L] < old1[SLOT_ER_H:SLOT_ER_L];
  assign adds0  = (update[SLOT_PREV] & ~old0[SLOT_PREV]) | (update[SLOT_NEXT] & ~old0[SLOT_NEXT]);
  assign adds1  = (update[SLOT_PREV] & ~old1[SLOT_PREV]) | (update[SLOT_NEXT] & ~old1[SLOT_NEXT]);

  assign merged0[SLOT_PREV]           = old0[SLOT_PREV] | update[SLOT_PREV];
  assign merged0[SLOT_NEXT]           = old0[SLOT_NEXT] | update[SLOT_NEXT];
  assign merged0[SLOT_VX_H:SLOT_VY_L] = old0[SLOT_VX_H:SLOT_VY_L];
  assign merged0[SLOT_ER_H:SLOT_ER_L] = below0 ? update[SLOT_ER_H:SLOT_ER_L] : old0[SLOT_ER_H:SLOT_ER_L];

  assign merged1[SLOT_PREV]           = old1[SLOT_PREV] | update[SLOT_PREV];
  assign merged1[SLOT_NEXT]           = old1[SLOT_NEXT] | update[SLOT_NEXT];
  assign merged1[SLOT_VX_H:SLOT_VY_L] = old1[SLOT_VX_H:SLOT_VY_L];
  assign merged1[SLOT_ER_H:SLOT_ER_L] = below1 ? update[SLOT_ER_H:SLOT_ER_L] : old1[SLOT_ER_H:SLOT_ER_L];

  // A kept pair always has slot 0's err at or below slot 1's, so a merge into
  // slot 1 passes slot 0 exactly when the update's err is below slot 0's.
  // Slot 1 is empty whenever slot 0 is, which lets an insert into an empty
  // slot 0 share the shift-down case.
  //
  // A merge that adds no source bit and lowers no err, and a dropped update,
  // leave the word unchanged. Swaps and inserts always change it, since every
  // update carries a source bit. The flag is taken from these selects because
  // a compare of the two words would not fit the one-cycle path to the pins.
  always_comb begin
    unchanged = 1'b0;
    if (match0) begin
      new0      = merged0;
      new1      = old1;
      unchanged = ~adds0 & ~below0;
    end else if (match1 & below0) begin
      new0 = merged1;
      new1 = old0;
    end else if (match1) begin
      new0      = old0;
      new1      = merged1;
      unchanged = ~adds1 & ~below1;
    end else if (empty0 | below0) begin
      new0 = update;
      new1 = old0;
    end else if (empty1 | below1) begin
      new0 = old0;
      new1 = update;
    end else begin
      new0      = old0;
      new1      = old1;
      unchanged = 1'b1;
    end
  end

  // ---------------------------------------------------------------- write suppression
  // An update that leaves its word unchanged holds MEN and WEN low in its W
  // cycle. The bypass register still takes mem_din, which then equals the
  // stored word, so the second update of a pair reads the right value.
  assign write_skip = slot_merge[slot] & unchanged;

  // Writes without merge clear the word.
  assign mem_din = slot_merge[slot] ? {2'b00, new1, new0} : 64'd0;

  // ---------------------------------------------------------------- memory
  sram_pf u_ram (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (mem_men),
    .wen       (mem_wen),
    .ren       (mem_ren),
    .addr      (mem_addr),
    .din       (mem_din),
    .cap_en    (cap_en),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rd_data   (rd_data)
  );

endmodule
