// ----------------------------------------------------------------------------
// rlc_llr_map.sv
// Hard bit and group to 4-bit LLR lookup
// ----------------------------------------------------------------------------

module rlc_llr_map (
  input  logic [255:0] group,
  input  logic [127:0] hard,
  input  logic [31:0]  llr_table,
  input  logic         erasure,
  output logic [511:0] llr
);

  logic [2:0] entry;

  always_comb
    for (int i = 0; i < 128; i++) begin
      entry          = {hard[i], group[2*i +: 2]};
      llr[4*i +: 4]  = erasure ? 4'd0 : llr_table[4*entry +: 4];
    end

endmodule
