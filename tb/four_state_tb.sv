// ============================================================================
// four_state_tb.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/10ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // Clocks and stimulus
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        jtag_trst_n;

  always #4.2085 clk = ~clk;
  always #10.000 pclk = ~pclk;
  always #25.000 tck = ~tck;

  logic        me_prev_valid = 1'b0;
  logic [31:0] me_prev_data  = '0;
  logic        me_next_valid = 1'b0;
  logic [31:0] me_next_data  = '0;
  logic        out_ready     = 1'b0;
  logic [11:0] apb_addr      = '0;
  logic        apb_sel       = 1'b0;
  logic        apb_enable    = 1'b0;
  logic        apb_write     = 1'b0;
  logic [31:0] apb_wdata     = '0;
  logic        jtag_tms      = 1'b1;
  logic        jtag_tdi      = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;

  logic        me_prev_ready;
  logic        me_next_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        jtag_tdo;
  logic [7:0]  scan_out;

  myrtle_vfi dut (.*);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic checking = 1'b0;
  int   unknown  = 0;

  always @(negedge clk) begin
    if (checking && $isunknown({me_prev_ready, me_next_ready, out_valid})) begin
      unknown++;
      $error("core control output unknown: me_prev_ready %b me_next_ready %b out_valid %b",
             me_prev_ready, me_next_ready, out_valid);
    end
  end

  always @(negedge pclk) begin
    if (checking && $isunknown({apb_ready, apb_slverr})) begin
      unknown++;
      $error("APB control output unknown: apb_ready %b apb_slverr %b", apb_ready, apb_slverr);
    end
  end

  always @(posedge tck) begin
    if (checking && $isunknown(jtag_tdo)) begin
      unknown++;
      $error("jtag_tdo unknown");
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Registers start unknown. The resets go from unknown to asserted, so their
  // falling edges reach every asynchronous reset.
  initial begin
    #5;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    jtag_trst_n = 1'b0;
    #1;
    checking = 1'b1;

    #200;
    rst_n       = 1'b1;
    presetn     = 1'b1;
    jtag_trst_n = 1'b1;

    // APB read of ID
    repeat (4) @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    do @(posedge pclk); while (apb_ready !== 1'b1);
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;

    // IDCODE shifted out of the TAP
    @(negedge tck) jtag_tms = 1'b0;
    @(negedge tck) jtag_tms = 1'b1;
    @(negedge tck) jtag_tms = 1'b0;
    @(negedge tck) jtag_tms = 1'b0;
    repeat (32) @(negedge tck);
    jtag_tms = 1'b1;
    @(negedge tck) jtag_tms = 1'b1;
    @(negedge tck) jtag_tms = 1'b0;

    // Window clear after reset
    repeat (3000) @(posedge clk);

    if (unknown == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL %0d", unknown);
    end
    $finish;
  end

endmodule
