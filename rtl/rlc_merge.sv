// ----------------------------------------------------------------------------
// rlc_merge.sv
// Merged hard bit update for group re-reads
// ----------------------------------------------------------------------------

module rlc_merge (
  input  logic [1:0]   group_select,
  input  logic [127:0] reread,
  input  logic [255:0] group,
  input  logic [127:0] merged_old,
  output logic [127:0] merged_new
);

  always_comb
    for (int i = 0; i < 128; i++)
      merged_new[i] = (group[2*i +: 2] == group_select) ? reread[i] : merged_old[i];

endmodule
