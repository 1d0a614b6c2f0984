// ----------------------------------------------------------------------------
// rlc_group_update.sv
// Aggressor group field update for neighbor reads
// ----------------------------------------------------------------------------

module rlc_group_update (
  input  logic [1:0]   read_index,
  input  logic [127:0] neighbor,
  input  logic [255:0] group_old,
  input  logic [15:0]  remap_table,
  output logic [255:0] group_new
);

  logic [2:0] pattern;

  // Read 0 writes without a read, so the old field is ignored there.
  always_comb
    for (int i = 0; i < 128; i++) begin
      pattern = {neighbor[i], group_old[2*i+1], group_old[2*i]};
      case (read_index)
        2'd0:    group_new[2*i +: 2] = {1'b0, neighbor[i]};
        2'd1:    group_new[2*i +: 2] = {neighbor[i], group_old[2*i]};
        default: group_new[2*i +: 2] = remap_table[2*pattern +: 2];
      endcase
    end

endmodule
