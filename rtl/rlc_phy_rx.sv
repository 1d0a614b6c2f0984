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
  input  logic                 request_toggle,
  input  logic [BEAT_BITS-1:0] rx_data,
  input  logic                 rx_valid,
  output logic                 push_valid,
  input  logic                 push_ready,
  output logic [BEAT_BITS-1:0] push_data,
  output logic                 stray_toggle
);

  localparam int COUNT_BITS = 10;

  logic                  beat_valid;
  logic                  request_seen_toggle;
  logic                  read_armed;
  logic                  core_reset_seen;
  logic [COUNT_BITS-1:0] beat_count;
  logic                  discarding;

  logic                  new_request;
  logic                  core_reset_leaving;
  logic                  frame_ready;
  logic                  frame_open;
  logic                  frame_last;
  logic                  frame_start;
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

  // Request arming
  always_ff @(posedge ch_clk)
    request_seen_toggle <= request_toggle;

  assign new_request = request_toggle != request_seen_toggle;

  // The sequencers cancel every read whose first beat has not arrived
  // before the core reset ends, so a frame still unstarted when the PHY side
  // leaves the core reset is disarmed. A frame that starts during the core
  // reset is discarded to its 1,024th beat.
  always_ff @(posedge ch_clk)
    core_reset_seen <= core_reset;

  assign core_reset_leaving = core_reset_seen && !core_reset;

  // The channel reset cancels the read, so a request seen during it arms
  // nothing.
  always_ff @(posedge ch_clk)
    if (channel_reset)
      read_armed <= 1'b0;
    else if (new_request)
      read_armed <= 1'b1;
    else if (frame_start || core_reset_leaving)
      read_armed <= 1'b0;

  // Beat classification. A beat at the edge at which the PHY side leaves
  // the core reset finds the frame already disarmed.
  assign frame_ready = read_armed && !core_reset_leaving;
  assign frame_open  = beat_count != '0;
  assign frame_last  = beat_count == COUNT_BITS'(BEATS_PER_READ - 1);
  assign frame_start = beat_valid && !frame_open && frame_ready;
  assign stray_beat  = beat_valid && !frame_open && !frame_ready && !core_reset;
  assign push_valid  = !core_reset && (frame_start || (beat_valid && frame_open && !discarding));
  assign overflow    = push_valid && !push_ready;

  // Framing state
  always_ff @(posedge ch_clk)
    if (channel_reset) begin
      beat_count   <= '0;
      discarding   <= 1'b0;
      stray_toggle <= 1'b0;
    end else begin
      if (frame_start)
        beat_count <= COUNT_BITS'(1);
      else if (beat_valid && frame_open)
        beat_count <= beat_count + 1'b1;

      if (frame_start)
        discarding <= core_reset;
      else if (beat_valid && frame_open && frame_last)
        discarding <= 1'b0;
      else if (core_reset && frame_open)
        discarding <= 1'b1;

      if (stray_beat || overflow)
        stray_toggle <= !stray_toggle;
    end

endmodule
