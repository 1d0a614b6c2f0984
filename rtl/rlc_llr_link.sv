// ----------------------------------------------------------------------------
// rlc_llr_link.sv
// One column's stage of the LLR AND-OR chain
// ----------------------------------------------------------------------------

module rlc_llr_link (
  input  logic         grant,
  input  logic [511:0] llr_tdata,
  input  logic         llr_tlast,
  input  logic [8:0]   llr_tuser,
  input  logic [521:0] bus_in,
  output logic [521:0] bus_out
);

  assign bus_out = bus_in | ({llr_tuser, llr_tlast, llr_tdata} & {522{grant}});

endmodule
