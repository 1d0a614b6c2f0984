// ----------------------------------------------------------------------------
// rlc_async_fifo.sv
// Eight-beat Gray-pointer FIFO from ch_clk to core_clk
// ----------------------------------------------------------------------------

module rlc_async_fifo
  import rlc_pkg::*;
(
  input  logic                 write_clk,
  input  logic                 write_clear,
  input  logic                 write_valid,
  output logic                 write_ready,
  input  logic [BEAT_BITS-1:0] write_data,
  input  logic                 read_clk,
  input  logic                 read_clear,
  output logic                 read_valid,
  input  logic                 read_pop,
  output logic [BEAT_BITS-1:0] read_data
);

  localparam int DEPTH        = 8;
  localparam int ADDRESS_BITS = 3;

  logic [BEAT_BITS-1:0]  memory [DEPTH];

  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic                  write_clear_delayed;
  logic                  write_full;
  logic                  write_accept;

  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic                  read_clear_delayed;
  logic                  read_empty;
  logic                  read_accept;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  // Clear the pointers one cycle after the clear is seen. The other side
  // then sees its own copy of the reset before the pointer jumps by more
  // than one Gray step.
  always_ff @(posedge write_clk)
    write_clear_delayed <= write_clear;

  rlc_sync #(.WIDTH(ADDRESS_BITS + 1)) u_read_gray_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  assign write_full        = write_gray == {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_synced[ADDRESS_BITS-2:0]};
  assign write_ready       = !write_clear && !write_clear_delayed && !write_full;
  assign write_accept      = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk)
    if (write_clear_delayed) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end

  always_ff @(posedge write_clk)
    if (write_accept)
      memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  always_ff @(posedge read_clk)
    read_clear_delayed <= read_clear;

  rlc_sync #(.WIDTH(ADDRESS_BITS + 1)) u_write_gray_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  assign read_empty       = read_gray == write_gray_synced;
  assign read_valid       = !read_clear && !read_clear_delayed && !read_empty;
  assign read_accept      = read_pop && read_valid;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk)
    if (read_clear_delayed) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end

  assign read_data = memory[read_binary[ADDRESS_BITS-1:0]];

endmodule
