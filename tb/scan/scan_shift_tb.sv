// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD   = 50.0;
  localparam real DRIVE_AT = 10.0;
  localparam real HIGH_AT  = 5.0;
  localparam real LOW_AT   = 40.0;
  localparam int  MARGIN   = 16;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic       tck;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  wire        me_prev_ready;
  wire        me_next_ready;
  wire        out_valid;
  wire [31:0] out_data;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;
  wire        jtag_tdo;

  // Shift mode: tck is the only clock and every reset is held inactive.
  myrtle_vfi dut (
    .clk           (1'b0),
    .rst_n         (1'b1),
    .me_prev_valid (1'b0),
    .me_prev_ready (me_prev_ready),
    .me_prev_data  (32'h0),
    .me_next_valid (1'b0),
    .me_next_ready (me_next_ready),
    .me_next_data  (32'h0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .pclk          (1'b0),
    .presetn       (1'b1),
    .apb_addr      (12'h0),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_wdata     (32'h0),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .tck           (tck),
    .jtag_trst_n   (1'b1),
    .jtag_tms      (1'b0),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

  // --------------------------------------------------------------------------
  // Stimulus history
  // --------------------------------------------------------------------------

  // history[t] is the bit driven on every scan_in before rising edge t.
  bit history [$];
  int cycle;
  int errors [CHAINS];
  int checked [CHAINS];
  int compared [CHAINS];
  int halves [CHAINS];

  function automatic logic expected(int stage, int edges);
    int index;
    index = edges - stage + 1;
    if (index < 1 || index >= history.size()) begin
      return 1'bx;
    end
    return history[index];
  endfunction

  function automatic void fault(int chain, string text);
    errors[chain]++;
    if (errors[chain] <= 5) begin
      $display("chain %0d: cycle %0d: %s", chain, cycle, text);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Low phase after edge t: an element of stage s holds the bit driven before edge t - s + 1.
  task automatic check_outputs();
    logic want;
    for (int chain = 0; chain < CHAINS; chain++) begin
      want = expected(STAGES[chain], cycle);
      if (want !== 1'bx) begin
        checked[chain]++;
        if (scan_out[chain] !== want) begin
          fault(chain, $sformatf("scan_out %b, expected %b", scan_out[chain], want));
        end
      end
    end
  endtask

  task automatic check_elements();
    logic want;
    for (int element = 0; element < ELEMENTS; element++) begin
      want = expected(STAGE_OF[element], cycle);
      if (want === 1'bx) continue;
      compared[CHAIN_OF[element]]++;
      if (probe[element] !== want) begin
        fault(CHAIN_OF[element], $sformatf("element %0d (stage %0d) holds %b, expected %b",
                                           element, STAGE_OF[element], probe[element], want));
      end
    end
  endtask

  // High phase: lockup latches and falling-edge flip-flops still hold the bit
  // from before the rising edge, half a cycle behind the element before them.
  task automatic check_half_cycle();
    logic want;
    for (int element = 0; element < ELEMENTS; element++) begin
      if (!HALF[element]) continue;
      want = expected(STAGE_OF[element] + 1, cycle);
      if (want === 1'bx) continue;
      halves[CHAIN_OF[element]]++;
      if (probe[element] !== want) begin
        fault(CHAIN_OF[element], $sformatf("%s element %0d holds %b after the rising edge, expected %b",
                                           LOCKUP[element] ? "lockup" : "falling-edge", element,
                                           probe[element], want));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  task automatic shift(bit value, bit compare_all);
    history.push_back(value);
    scan_in = {8{value}};
    #(PERIOD - DRIVE_AT);
    tck = 1'b1;
    cycle++;
    #(HIGH_AT);
    check_half_cycle();
    #(PERIOD / 2 - HIGH_AT);
    tck = 1'b0;
    #(LOW_AT - PERIOD / 2);
    check_outputs();
    if (compare_all) begin
      check_elements();
    end
    #(PERIOD + DRIVE_AT - LOW_AT);
  endtask

  initial begin
    int length;
    int bits;

    tck     = 1'b0;
    scan_in = 8'h0;
    cycle   = 0;
    history.push_back(1'b0);
    #(DRIVE_AT);

    // Alternating bits, then a walking one, each longer than the longest chain
    length = MAX_STAGES + MARGIN;
    for (int k = 0; k < length; k++) begin
      shift(k[0], k == length - 1);
    end
    for (int k = 0; k < length; k++) begin
      shift(k == 3, k == length - 1);
    end

    // Each element's stage number, one bit a load, so that every position is told apart
    bits = $clog2(MAX_STAGES + 1);
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      for (int k = 1; k <= MAX_STAGES; k++) begin
        shift(((MAX_STAGES - k + 1) >> bit_index) & 1, k == MAX_STAGES);
      end
    end

    // Flush the last load
    for (int k = 0; k < length; k++) begin
      shift(1'b0, k == length - 1);
    end

    // Results
    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] == 0 && checked[chain] > 0 && compared[chain] > 0) begin
          passed++;
          $display("PASS chain %0d: %0d stages, %0d bits at scan_out, %0d element values, %0d half-cycle values",
                   chain, STAGES[chain], checked[chain], compared[chain], halves[chain]);
        end else begin
          failed++;
          $display("FAIL chain %0d: %0d stages, %0d errors", chain, STAGES[chain], errors[chain]);
        end
      end
      $display("%0d passed, %0d failed", passed, failed);
      if (failed > 0) begin
        $error("scan shift failed on %0d chains", failed);
      end
    end
    $finish;
  end

endmodule
