// ============================================================================
// macro_monitor.sv : SRAM port activity count for power
// ============================================================================

module macro_port_monitor #(
  parameter string PORT  = "A",
  parameter int    WIDTH = 64
) (
  input logic             clk,
  input logic             men,
  input logic             wen,
  input logic             ren,
  input logic [8:0]       addr,
  input logic [WIDTH-1:0] din,
  input logic [WIDTH-1:0] bm,
  input logic             dly,
  input logic             bist_clk,
  input logic             bist_en,
  input logic             bist_men,
  input logic             bist_wen,
  input logic             bist_ren,
  input logic [8:0]       bist_addr,
  input logic [WIDTH-1:0] bist_din,
  input logic [WIDTH-1:0] bist_bm
);

  localparam int PINS = 14;

  localparam string PIN_NAMES [PINS] = '{"MEN", "WEN", "REN", "DLY", "BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN",
                                         "ADDR", "DIN", "BM", "BIST_ADDR", "BIST_DIN", "BIST_BM"};

  // Counts are kept by the six enables that the Liberty's conditions name,
  // {MEN, WEN, REN, BIST_MEN, BIST_WEN, BIST_REN} at the clock edge, so that
  // the power script can evaluate any when expression on them.
  longint unsigned clock_rises      [64];
  longint unsigned bist_clock_rises [64];
  longint unsigned pin_rises        [PINS][64];
  longint unsigned pin_falls        [PINS][64];
  realtime         first_edge;
  realtime         last_edge;
  bit              started;

  logic [5:0]       state;
  logic [WIDTH-1:0] now_values  [PINS];
  logic [WIDTH-1:0] last_values [PINS];

  assign state = {men, wen, ren, bist_men, bist_wen, bist_ren};

  always_comb begin
    now_values[0]  = WIDTH'(men);
    now_values[1]  = WIDTH'(wen);
    now_values[2]  = WIDTH'(ren);
    now_values[3]  = WIDTH'(dly);
    now_values[4]  = WIDTH'(bist_en);
    now_values[5]  = WIDTH'(bist_men);
    now_values[6]  = WIDTH'(bist_wen);
    now_values[7]  = WIDTH'(bist_ren);
    now_values[8]  = WIDTH'(addr);
    now_values[9]  = din;
    now_values[10] = bm;
    now_values[11] = WIDTH'(bist_addr);
    now_values[12] = bist_din;
    now_values[13] = bist_bm;
  end

  // ---------------------------------------------------------------- functional clock
  // Pins are compared once a cycle, at the edge, with their values at the
  // last edge. Zero-delay glitches inside a cycle are left out, as the
  // sign-off power analysis leaves them out. Unknown bits count no toggle.
  always @(posedge clk) begin
    if (!$isunknown(state)) begin
      clock_rises[state] += 1;
      if (started) begin
        for (int pin = 0; pin < PINS; pin++) begin
          pin_rises[pin][state] += $countones(now_values[pin] & ~last_values[pin]);
          pin_falls[pin][state] += $countones(~now_values[pin] & last_values[pin]);
        end
      end else begin
        first_edge = $realtime;
      end
      started   = 1'b1;
      last_edge = $realtime;
    end
    last_values = now_values;
  end

  // ---------------------------------------------------------------- BIST clock
  always @(posedge bist_clk)
    if (!$isunknown(state))
      bist_clock_rises[state] += 1;

  // ---------------------------------------------------------------- report
  // One line a nonzero count: MACRO_COUNT path port pin edge state count,
  // with the state as the six enables in binary, MEN first.
  final begin
    $display("MACRO_PORT %m %s %0d first_edge %0.3f last_edge %0.3f end %0.3f", PORT, WIDTH, first_edge, last_edge,
             $realtime);
    for (int code = 0; code < 64; code++) begin
      if (clock_rises[code] != 0)
        $display("MACRO_COUNT %m %s CLK rise %06b %0d", PORT, code[5:0], clock_rises[code]);
      if (bist_clock_rises[code] != 0)
        $display("MACRO_COUNT %m %s BIST_CLK rise %06b %0d", PORT, code[5:0], bist_clock_rises[code]);
      for (int pin = 0; pin < PINS; pin++) begin
        if (pin_rises[pin][code] != 0)
          $display("MACRO_COUNT %m %s %s rise %06b %0d", PORT, PIN_NAMES[pin], code[5:0], pin_rises[pin][code]);
        if (pin_falls[pin][code] != 0)
          $display("MACRO_COUNT %m %s %s fall %06b %0d", PORT, PIN_NAMES[pin], code[5:0], pin_falls[pin][code]);
      end
    end
  end

endmodule

// ============================================================================
// Monitors on every port of the kit's SRAM models
// ============================================================================

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_port_monitor #(.PORT("A"), .WIDTH(64)) u_power_monitor_a (
  .clk       (A_CLK),
  .men       (A_MEN),
  .wen       (A_WEN),
  .ren       (A_REN),
  .addr      (A_ADDR),
  .din       (A_DIN),
  .bm        (A_BM),
  .dly       (A_DLY),
  .bist_clk  (A_BIST_CLK),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR),
  .bist_din  (A_BIST_DIN),
  .bist_bm   (A_BIST_BM)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_port_monitor #(.PORT("A"), .WIDTH(32)) u_power_monitor_a (
  .clk       (A_CLK),
  .men       (A_MEN),
  .wen       (A_WEN),
  .ren       (A_REN),
  .addr      (A_ADDR),
  .din       (A_DIN),
  .bm        (A_BM),
  .dly       (A_DLY),
  .bist_clk  (A_BIST_CLK),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR),
  .bist_din  (A_BIST_DIN),
  .bist_bm   (A_BIST_BM)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_port_monitor #(.PORT("B"), .WIDTH(32)) u_power_monitor_b (
  .clk       (B_CLK),
  .men       (B_MEN),
  .wen       (B_WEN),
  .ren       (B_REN),
  .addr      (B_ADDR),
  .din       (B_DIN),
  .bm        (B_BM),
  .dly       (B_DLY),
  .bist_clk  (B_BIST_CLK),
  .bist_en   (B_BIST_EN),
  .bist_men  (B_BIST_MEN),
  .bist_wen  (B_BIST_WEN),
  .bist_ren  (B_BIST_REN),
  .bist_addr (B_BIST_ADDR),
  .bist_din  (B_BIST_DIN),
  .bist_bm   (B_BIST_BM)
);
