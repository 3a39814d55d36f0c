// ============================================================================
// bfx_activity_dump.sv : value dump of the design under the workload
// ============================================================================

// Compiled as a second top beside the testbench, because the bench itself
// never writes files. The dump starts when the workload starts to fill the
// ingress FIFOs, ahead of the peak window, and the window is cut from it
// afterwards with the times that the same run prints.

module bfx_activity_dump;

  string path;

  initial begin
    if (!$value$plusargs("activity_vcd=%s", path)) begin
      $fatal(1, "no +activity_vcd=FILE");
    end
    @(posedge bfx_tb.track_full);
    $dumpfile(path);
    $dumpvars(0, bfx_tb.dut);
  end

endmodule
