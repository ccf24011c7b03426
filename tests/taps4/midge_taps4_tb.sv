// ============================================================================
// midge_taps4_tb.sv  Top bench with its management bytes logged
// ============================================================================

`timescale 1ns / 1ps

module midge_taps4_tb;

  midge_tb bench ();

  // --------------------------------------------------------------------------
  // Management stream log
  // --------------------------------------------------------------------------

  // Bytes are logged as the receiving side takes them, so that the run
  // script can frame requests and responses on its own.
  always @(posedge bench.clk_mgmt) begin
    if (bench.rst_mgmt_n && bench.mgmt_in_valid && bench.mgmt_in_ready === 1'b1)
      $display("MGMT IN  %02x %0d", bench.mgmt_in_data, bench.mgmt_in_last);
    if (bench.rst_mgmt_n && bench.mgmt_out_valid === 1'b1 && bench.mgmt_out_ready)
      $display("MGMT OUT %02x %0d", bench.mgmt_out_data, bench.mgmt_out_last);
  end

endmodule
