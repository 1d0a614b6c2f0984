// ----------------------------------------------------------------------------
// rlc_out_buffer.sv
// LLR output buffer with the head entry as port register
// ----------------------------------------------------------------------------

module rlc_out_buffer
  import rlc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Release write side
  input  logic         write,
  input  logic [511:0] write_llr,
  input  logic         write_last,
  input  logic [8:0]   write_user,
  output logic [1:0]   occupancy,
  output logic         pop,

  // LLR stream
  output logic [511:0] llr_tdata,
  output logic         llr_tvalid,
  output logic         llr_tlast,
  output logic [8:0]   llr_tuser,
  input  logic         llr_tready
);

  localparam int DEPTH = LLR_BUFFER_DEPTH;
  localparam int WIDTH = 9 + 1 + 512;

  logic [DEPTH-1:0] entry_valid;
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_shift;
  logic [DEPTH-1:0] valid_next;
  logic [WIDTH-1:0] write_entry;

  assign write_entry = {write_user, write_last, write_llr};

  // The port closes at the edge the core logic enters reset.
  assign llr_tvalid = entry_valid[0] & !reset;
  assign pop        = llr_tvalid & llr_tready;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // Entries fill from the head, so the valid bits form a thermometer code.
  always_comb begin
    occupancy = 2'd0;
    for (int i = 0; i < DEPTH; i++)
      occupancy = occupancy + 2'(entry_valid[i]);
  end

  // --------------------------------------------------------------------------
  // Entry control
  // --------------------------------------------------------------------------

  // On a pop every entry takes its successor, and the write goes to the
  // last entry still occupied after the shift.
  always_comb
    for (int i = 0; i < DEPTH; i++) begin
      entry_shift[i] = pop && i + 1 < DEPTH && entry_valid[(i + 1) % DEPTH];
      if (pop) begin
        entry_load[i] = entry_shift[i] | (write & entry_valid[i] & !entry_shift[i]);
        valid_next[i] = entry_shift[i] | (write & entry_valid[i]);
      end else begin
        entry_load[i] = write & !entry_valid[i] & (i == 0 || entry_valid[(i + DEPTH - 1) % DEPTH]);
        valid_next[i] = entry_valid[i] | entry_load[i];
      end
    end

  always_ff @(posedge clk)
    if (reset)
      entry_valid <= '0;
    else
      entry_valid <= valid_next;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_word;

    rlc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      if (entry_shift[i])
        entry_word <= entry_data[(i + 1) % DEPTH];
      else
        entry_word <= write_entry;

    assign entry_data[i] = entry_word;
  end

  assign {llr_tuser, llr_tlast, llr_tdata} = entry_data[0];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The check judges only once reset has acted: a simulation may start from
  // any state, and the reset synchronizers take cycles to assert reset.
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && !reset)
      no_overflow: assert (!(write && !pop && entry_valid[DEPTH-1]));

endmodule
