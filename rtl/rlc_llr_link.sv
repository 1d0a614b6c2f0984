// ----------------------------------------------------------------------------
// rlc_llr_link.sv
// One column's stage of the LLR AND-OR chain
// ----------------------------------------------------------------------------

module rlc_llr_link (
  input  logic         clk,
  input  logic         reset,
  input  logic         grant_start,
  input  logic         ready_next,
  input  logic [511:0] llr_tdata,
  input  logic         llr_tvalid,
  input  logic         llr_tlast,
  input  logic [8:0]   llr_tuser,
  output logic         llr_tready,
  input  logic [521:0] bus_in,
  output logic [521:0] bus_out
);

  logic grant;
  logic ready;
  logic page_end;

  // Local grant copy
  // This register tracks the arbiter's grant bit for the channel. It ends the
  // page from the partition's own valid and last, so no late wire crosses the
  // die twice, and takes only the early start bit from the arbiter.
  assign page_end = grant && ready && llr_tvalid && llr_tlast;

  always_ff @(posedge clk)
    if (reset)
      grant <= 1'b0;
    else
      grant <= (grant && !page_end) || grant_start;

  // Local ready copy
  // This register holds the same value as the port buffer's ready, because
  // both load ready_next, so the partition's ready starts beside it.
  always_ff @(posedge clk)
    if (reset)
      ready <= 1'b0;
    else
      ready <= ready_next;

  // Gating
  assign llr_tready = grant && ready;
  assign bus_out    = bus_in | ({llr_tuser, llr_tlast, llr_tdata} & {522{grant}});

endmodule
