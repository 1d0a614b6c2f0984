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
  input  logic                 read_outstanding,
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_pop,
  output logic                 stray_seen
);

  logic                 ch_channel_reset;
  logic                 ch_core_reset;
  logic                 ch_core_reset_synced;
  logic                 core_channel_reset_synced;
  logic                 read_outstanding_delayed;
  logic                 ch_read_outstanding;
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

  // Each reset enters the other domain from its own synchronized copy, so
  // the PHY side sees the core reset no later than the fall of
  // read_outstanding that it causes.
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
  // Read-outstanding crossing
  // --------------------------------------------------------------------------

  // No reset here on purpose. The extra stage makes the fall caused by a
  // core reset leave the core domain two cycles after core_reset rises,
  // more than one ch_clk period, so it can never overtake the reset.
  always_ff @(posedge core_clk)
    read_outstanding_delayed <= read_outstanding;

  rlc_sync #(.WIDTH(1)) u_read_outstanding_sync (
    .clk      (ch_clk),
    .async_in (read_outstanding_delayed),
    .sync_out (ch_read_outstanding)
  );

  // --------------------------------------------------------------------------
  // PHY side
  // --------------------------------------------------------------------------

  rlc_phy_rx u_phy_rx (
    .ch_clk           (ch_clk),
    .channel_reset    (ch_channel_reset),
    .core_reset       (ch_core_reset),
    .read_outstanding (ch_read_outstanding),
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
