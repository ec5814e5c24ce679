// ============================================================================
// reset_sync.sv : reset synchroniser with test bypass and restart
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic restart,
  output logic rst_out_n,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  // Asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan bypass and restart. The restart comes from an engine that
  // rst_sync_n resets, so it is low whenever stage2_q is and the AND cannot
  // pulse the reset. rst_sync_n also serves counters that survive a restart.
  assign rst_out_n  = test_mode ? rst_in_n : (stage2_q & ~restart);
  assign rst_sync_n = test_mode ? rst_in_n : stage2_q;

endmodule
