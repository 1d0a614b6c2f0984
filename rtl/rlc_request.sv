// ----------------------------------------------------------------------------
// rlc_request.sv
// Offset request register
// ----------------------------------------------------------------------------

module rlc_request (
  input  logic         clk,
  input  logic         reset,
  input  logic         channel_reset,

  // Range progress
  input  logic         first_read,
  input  logic         read_done,
  input  logic [2:0]   read_index,
  input  logic [7:0]   range_tag,
  input  logic [335:0] offset_sets,

  // Request port
  output logic         request_valid,
  output logic [58:0]  request_data,
  input  logic         request_ready
);

  logic valid_held;
  logic request_due;
  logic request_load;
  logic transfer;

  // The port closes at the edge the core logic enters reset.
  assign request_valid = valid_held & !reset;
  assign transfer      = request_valid & request_ready;
  assign request_load  = request_due & !channel_reset;

  // --------------------------------------------------------------------------
  // Request sequencing
  // --------------------------------------------------------------------------

  // The request is loaded one cycle after the event, when the active set and
  // the read index have been updated.
  always_ff @(posedge clk)
    if (reset || channel_reset)
      request_due <= 1'b0;
    else
      request_due <= first_read | (read_done & (read_index != 3'd6));

  always_ff @(posedge clk)
    if (reset || channel_reset)
      valid_held <= 1'b0;
    else if (request_load)
      valid_held <= 1'b1;
    else if (transfer)
      valid_held <= 1'b0;

  always_ff @(posedge clk)
    if (request_load)
      request_data <= {read_index, range_tag, offset_sets[48*read_index +: 48]};

endmodule
