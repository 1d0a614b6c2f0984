// ----------------------------------------------------------------------------
// rlc_skid.sv
// Two-entry skid buffer with registered ready
// ----------------------------------------------------------------------------

module rlc_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready;
  logic             in_transfer;
  logic             main_free;

  assign in_transfer = in_valid & ready;
  assign main_free   = !main_valid | out_ready;

  // Control state
  always_ff @(posedge clk)
    if (reset) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready       <= 1'b0;
    end else if (main_free) begin
      main_valid  <= spare_valid | in_transfer;
      spare_valid <= 1'b0;
      ready       <= 1'b1;
    end else if (in_transfer) begin
      spare_valid <= 1'b1;
      ready       <= 1'b0;
    end else begin
      ready       <= !spare_valid;
    end

  // Data registers
  // The enables leave out in_valid to keep it off the wide select paths.
  // Words loaded without a transfer are never offered.
  always_ff @(posedge clk)
    if (main_free)
      out_data <= spare_valid ? spare_data : in_data;

  always_ff @(posedge clk)
    if (ready)
      spare_data <= in_data;

  assign in_ready  = ready;
  assign out_valid = main_valid;

endmodule
