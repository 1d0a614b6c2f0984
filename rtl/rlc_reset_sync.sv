// ----------------------------------------------------------------------------
// rlc_reset_sync.sv
// Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module rlc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  logic reset_n_synchronized;

  // Both edges go through the synchronizer, so release and assertion are
  // each aligned to clk.
  rlc_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (reset_n_in),
    .sync_out (reset_n_synchronized)
  );

  assign reset_out = scan_mode ? !reset_n_in : !reset_n_synchronized;

endmodule
