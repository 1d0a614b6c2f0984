// ----------------------------------------------------------------------------
// rlc_clock_mux.sv
// Scan clock select for one clock tree
// ----------------------------------------------------------------------------

module rlc_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  assign clk_out = scan_mode ? scan_clk : clk;

endmodule
