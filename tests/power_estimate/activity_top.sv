// ==============================================================================
// activity_top.sv : workload bench with a dump of the block's nets
// ==============================================================================

module activity_top;

  myrtle_vfi_tb bench ();

  // Nets of the flat netlist only, one level down, to keep the dump small
  string dump_file;

  initial begin
    if ($value$plusargs("activity_dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
    end
  end

endmodule
