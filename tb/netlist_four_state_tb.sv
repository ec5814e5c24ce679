// ============================================================================
// netlist_four_state_tb.sv : reset check with scan_out, netlist runs
// ============================================================================

`timescale 1ns/10ps

module netlist_four_state_tb;

  four_state_tb bench ();

  // Stitched chains end on scan_out, which the RTL ties low, so only the
  // netlist needs this check. It runs with scan_en and test_mode held at 0.
  int unknown = 0;

  always @(negedge bench.tck) begin
    if (bench.checking && $isunknown(bench.scan_out)) begin
      if (unknown == 0)
        $error("scan_out unknown: %b", bench.scan_out);
      unknown++;
    end
  end

  final begin
    if (unknown == 0)
      $display("SCAN_OUT PASS");
    else
      $display("SCAN_OUT FAIL %0d, scan_out %b at the end", unknown, bench.scan_out);
  end

endmodule
