// ----------------------------------------------------------------------------
// rlc_read_register.sv
// Clock-gated SRAM read-data register
// ----------------------------------------------------------------------------

module rlc_read_register #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             capture,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  rlc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk)
    q <= d;

endmodule
