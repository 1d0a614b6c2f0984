// ----------------------------------------------------------------------------
// fakeram_256x128.sv
// Word-replacing simulation model of the 128-bit macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // A write replaces the word. The read port behaves as the kit's model: it
  // returns the word held before the edge, and is unknown after an edge with
  // the chip enable low.
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end

endmodule
