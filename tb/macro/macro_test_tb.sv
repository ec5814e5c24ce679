// ============================================================================
// macro_test_tb.sv : SRAM functional-pin test by scan patterns
// ============================================================================

`timescale 1ns / 1ps

module macro_test_tb;

  `include "macro_test.svh"

  localparam real PERIOD    = 50.0;
  localparam real DRIVE_AT  = 10.0;
  localparam real SAMPLE_AT = 40.0;
  localparam int  SHOWN     = 10;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic       tck;
  logic       rst_n;
  logic       presetn;
  logic       jtag_trst_n;
  logic       scan_en;
  logic       test_mode;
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

  myrtle_vfi dut (
    .clk           (1'b0),
    .rst_n         (rst_n),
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
    .presetn       (presetn),
    .apb_addr      (12'h0),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_wdata     (32'h0),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .tck           (tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (1'b0),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // loads: scan_in[7:0] for each shift cycle of each pattern.
  // checks: {pattern[11:0], position[11:0], chain[3:0], port[7:0], value[3:0]},
  // sorted by pattern, position and chain.
  logic [7:0]  loads  [PATTERNS * SHIFTS];
  logic [39:0] checks [CHECKS];

  int next_check;
  int checked [PORTS];
  int wrong [PORTS];
  int first_pattern [PORTS];
  int first_position [PORTS];
  int first_chain [PORTS];
  int shown;

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  task automatic compare(int pattern, int position);
    logic [39:0] entry;
    int chain;
    int port;
    logic value;
    while (next_check < CHECKS) begin
      entry = checks[next_check];
      if (entry[39:28] != pattern[11:0] || entry[27:16] != position[11:0]) break;
      chain = entry[15:12];
      port  = entry[11:4];
      value = entry[0];
      checked[port]++;
      if (scan_out[chain] !== value) begin
        if (wrong[port] == 0) begin
          first_pattern[port]  = pattern;
          first_position[port] = position;
          first_chain[port]    = chain;
        end
        wrong[port]++;
        if (shown < SHOWN) begin
          shown++;
          $display("mismatch: macro %0d port %c pattern %0d position %0d chain %0d: %b, expected %b",
                   PORT_MACRO[port], PORT_LETTER[port], pattern, position, chain, scan_out[chain], value);
        end
      end
      next_check++;
    end
  endtask

  // --------------------------------------------------------------------------
  // One tck cycle
  // --------------------------------------------------------------------------

  // Entered DRIVE_AT after a rising edge. The unload bits are sampled before
  // the next rising edge, and pattern -1 compares nothing.
  task automatic cycle(logic [7:0] data, logic shift, int pattern, int position);
    scan_in = data;
    scan_en = shift;
    #(PERIOD / 2 - DRIVE_AT);
    tck = 1'b0;
    #(SAMPLE_AT - PERIOD / 2);
    if (pattern >= 0) begin
      compare(pattern, position);
    end
    #(PERIOD - SAMPLE_AT);
    tck = 1'b1;
    #(DRIVE_AT);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int failed;

    $readmemh("loads.hex", loads);
    $readmemh("checks.hex", checks);
    if ($isunknown(loads[PATTERNS * SHIFTS - 1]) || $isunknown(checks[CHECKS - 1])) begin
      $fatal(1, "MACRO_TEST FAIL: pattern files incomplete");
    end

    // Resets asserted with the clocks stopped, test_mode set, then resets released
    tck         = 1'b0;
    scan_in     = 8'h0;
    scan_en     = 1'b1;
    test_mode   = 1'b0;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    jtag_trst_n = 1'b0;
    #(PERIOD);
    test_mode = 1'b1;
    #(PERIOD);
    rst_n       = 1'b1;
    presetn     = 1'b1;
    jtag_trst_n = 1'b1;
    #(PERIOD + DRIVE_AT);

    // Load each pattern while the last one unloads, then one capture pulse
    next_check = 0;
    shown      = 0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      for (int position = 0; position < SHIFTS; position++) begin
        cycle(loads[pattern * SHIFTS + position], 1'b1, pattern - 1, position);
      end
      cycle(8'h0, 1'b0, -1, 0);
    end
    for (int position = 0; position < SHIFTS; position++) begin
      cycle(8'h0, 1'b1, PATTERNS - 1, position);
    end

    // Results
    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      int observer;
      string note;
      observer = OBSERVER[port];
      note = observer == port ? "" : ", read back through port B";
      if (checked[observer] > 0 && wrong[observer] == 0) begin
        $display("MACRO_TEST macro %0d port %c: PASS %0d bits%s", PORT_MACRO[port], PORT_LETTER[port],
                 checked[observer], note);
      end else begin
        failed++;
        $display("MACRO_TEST macro %0d port %c: FAIL %0d of %0d bits%s, first at pattern %0d position %0d chain %0d",
                 PORT_MACRO[port], PORT_LETTER[port], wrong[observer], checked[observer], note,
                 first_pattern[observer], first_position[observer], first_chain[observer]);
      end
    end
    if (next_check != CHECKS) begin
      failed++;
      $display("MACRO_TEST compared %0d of %0d bits", next_check, CHECKS);
    end
    if (failed > 0) begin
      $display("MACRO_TEST FAIL: %0d failures in %0d patterns", failed, PATTERNS);
      $fatal(1, "macro test failed");
    end
    $display("MACRO_TEST PASS: %0d ports, %0d patterns, %0d bits", PORTS, PATTERNS, CHECKS);
    $finish;
  end

endmodule
