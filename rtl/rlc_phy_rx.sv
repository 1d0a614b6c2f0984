// ----------------------------------------------------------------------------
// rlc_phy_rx.sv
// PHY receive registers and 1,024-beat read framing
// ----------------------------------------------------------------------------

module rlc_phy_rx
  import rlc_pkg::*;
(
  input  logic                 ch_clk,
  input  logic                 channel_reset,
  input  logic                 core_reset,
  input  logic                 read_outstanding,
  input  logic [BEAT_BITS-1:0] rx_data,
  input  logic                 rx_valid,
  output logic                 push_valid,
  input  logic                 push_ready,
  output logic [BEAT_BITS-1:0] push_data,
  output logic                 stray_toggle
);

  localparam int COUNT_BITS = 10;

  logic                  beat_valid;
  logic [COUNT_BITS-1:0] beat_count;
  logic [COUNT_BITS-1:0] beat_count_next;
  logic                  discarding;
  logic                  read_expected;

  logic                  frame_idle;
  logic                  frame_open;
  logic                  frame_last;
  logic                  frame_start;
  logic                  discard_start;
  logic                  stray_beat;
  logic                  overflow;

  // Receive registers
  always_ff @(posedge ch_clk)
    if (channel_reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= rx_valid;

  always_ff @(posedge ch_clk)
    push_data <= rx_data;

  // Beat classification
  assign frame_idle    = !read_outstanding && !core_reset && !discarding;
  assign frame_open    = beat_count != '0 && !frame_idle;
  assign frame_last    = beat_count == COUNT_BITS'(BEATS_PER_READ - 1);
  assign frame_start   = beat_valid && !frame_open && !core_reset && read_outstanding;
  assign discard_start = beat_valid && !frame_open && core_reset && read_expected;
  assign stray_beat    = beat_valid && !frame_open && !core_reset && !read_outstanding;
  assign push_valid    = frame_start || (beat_valid && frame_open && !discarding && !core_reset);
  assign overflow      = push_valid && !push_ready;

  always_comb begin
    beat_count_next = beat_count;
    if (beat_valid && frame_open)
      beat_count_next = beat_count + 1'b1;
    else if (frame_start || discard_start)
      beat_count_next = COUNT_BITS'(1);
    else if (frame_idle)
      beat_count_next = '0;
  end

  // Framing state
  always_ff @(posedge ch_clk)
    if (channel_reset) begin
      beat_count    <= '0;
      discarding    <= 1'b0;
      read_expected <= 1'b0;
      stray_toggle  <= 1'b0;
    end else begin
      beat_count <= beat_count_next;

      if (beat_valid && frame_open && frame_last)
        discarding <= 1'b0;
      else if (discard_start || (core_reset && frame_open))
        discarding <= 1'b1;

      // Frozen while the core reset is seen, so it tells whether a read was
      // awaiting its first beat when the reset arrived.
      if (discard_start)
        read_expected <= 1'b0;
      else if (!core_reset)
        read_expected <= read_outstanding && beat_count_next == '0;

      if (stray_beat || overflow)
        stray_toggle <= !stray_toggle;
    end

endmodule
