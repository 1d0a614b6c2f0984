// ----------------------------------------------------------------------------
// rlc_rx_path.sv
// Channel receive path, resets and PHY-to-core crossing
// ----------------------------------------------------------------------------

module rlc_rx_path
  import rlc_pkg::*;
(
  input  logic                 ch_clk,
  input  logic                 core_clk,
  input  logic                 ch_rst_n,
  input  logic                 core_rst_n,
  input  logic                 scan_mode,
  input  logic [BEAT_BITS-1:0] rx_data,
  input  logic                 rx_valid,
  output logic                 core_reset,
  output logic                 channel_reset,
  input  logic                 request_accepted,
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_pop,
  output logic                 stray_seen
);

  logic                 ch_channel_reset;
  logic                 ch_core_reset;
  logic                 ch_core_reset_synced;
  logic                 core_channel_reset_synced;
  logic                 request_toggle;
  logic                 ch_request_toggle;
  logic                 push_valid;
  logic                 push_ready;
  logic [BEAT_BITS-1:0] push_data;
  logic                 ch_stray_toggle;
  logic                 core_stray_toggle;
  logic                 core_stray_seen_toggle;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  rlc_reset_sync u_rst_sync_core (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset)
  );

  rlc_reset_sync u_rst_sync_channel (
    .clk        (ch_clk),
    .reset_n_in (ch_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (ch_channel_reset)
  );

  rlc_sync #(.WIDTH(1)) u_rst_sync_core_to_channel (
    .clk      (ch_clk),
    .async_in (core_reset),
    .sync_out (ch_core_reset_synced)
  );

  rlc_sync #(.WIDTH(1)) u_rst_sync_channel_to_core (
    .clk      (core_clk),
    .async_in (ch_channel_reset),
    .sync_out (core_channel_reset_synced)
  );

  assign ch_core_reset = scan_mode ? core_reset : ch_core_reset_synced;
  assign channel_reset = scan_mode ? ch_channel_reset : core_channel_reset_synced;

  // --------------------------------------------------------------------------
  // Read-request crossing
  // --------------------------------------------------------------------------

  // The top pulses request_accepted in the cycle after a request of this
  // channel is accepted on req_data, and each pulse flips a toggle, so the
  // PHY side arms one frame for each accepted request and none for a request
  // that a core reset withdraws. An acceptance at the edge at which the core
  // reset is asserted still counts, so the core reset does not block the
  // flip. A request accepted while the channel's reset is seen is discarded
  // by the controller and arms nothing. Acceptances are at least two cycles
  // apart for one channel, and a frame needs 1,024 beats, so the PHY side
  // sees every flip.
  //
  // Clear the toggle only while both resets are seen. Either reset alone
  // would make the clear look like a request on the PHY side.
  always_ff @(posedge core_clk)
    if (core_reset && channel_reset)
      request_toggle <= 1'b0;
    else if (request_accepted && !channel_reset)
      request_toggle <= !request_toggle;

  rlc_sync #(.WIDTH(1)) u_request_sync (
    .clk      (ch_clk),
    .async_in (request_toggle),
    .sync_out (ch_request_toggle)
  );

  // --------------------------------------------------------------------------
  // PHY side
  // --------------------------------------------------------------------------

  rlc_phy_rx u_phy_rx (
    .ch_clk           (ch_clk),
    .channel_reset    (ch_channel_reset),
    .core_reset       (ch_core_reset),
    .request_toggle   (ch_request_toggle),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_data        (push_data),
    .stray_toggle     (ch_stray_toggle)
  );

  // --------------------------------------------------------------------------
  // Beat FIFO
  // --------------------------------------------------------------------------

  rlc_async_fifo u_fifo (
    .write_clk   (ch_clk),
    .write_clear (ch_channel_reset || ch_core_reset),
    .write_valid (push_valid),
    .write_ready (push_ready),
    .write_data  (push_data),
    .read_clk    (core_clk),
    .read_clear  (core_reset || channel_reset),
    .read_valid  (beat_valid),
    .read_pop    (beat_pop),
    .read_data   (beat_data)
  );

  // --------------------------------------------------------------------------
  // Stray-beat events
  // --------------------------------------------------------------------------

  rlc_sync #(.WIDTH(1)) u_stray_sync (
    .clk      (core_clk),
    .async_in (ch_stray_toggle),
    .sync_out (core_stray_toggle)
  );

  // Follow the toggle through both resets without a pulse, because the
  // channel reset clears it on the PHY side.
  always_ff @(posedge core_clk)
    core_stray_seen_toggle <= core_stray_toggle;

  assign stray_seen = core_stray_toggle != core_stray_seen_toggle && !core_reset && !channel_reset;

endmodule
