// ----------------------------------------------------------------------------
// rx_pair_equivalence.sv
// Receive path holding both FIFOs, both clocks free
// ----------------------------------------------------------------------------

module rx_pair_equivalence (
  input  wire        ch_clk,
  input  wire        core_clk,
  input  wire        ch_rst_n,
  input  wire        core_rst_n,
  input  wire        scan_mode,
  input  wire [31:0] rx_data,
  input  wire        rx_valid,
  input  wire        request_accepted,
  input  wire        beat_pop
);

  rlc_rx_path_pair u_rx_path (
    .ch_clk           (ch_clk),
    .core_clk         (core_clk),
    .ch_rst_n         (ch_rst_n),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .core_reset       (),
    .channel_reset    (),
    .request_accepted (request_accepted),
    .beat_valid       (),
    .beat_data        (),
    .beat_pop         (beat_pop),
    .stray_seen       ()
  );

  clock_environment u_environment (
    .ch_clk     (ch_clk),
    .core_clk   (core_clk),
    .ch_rst_n   (ch_rst_n),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode)
  );

  // Acceptance pacing
  reg accepted_last = 1'b0;

  always @(posedge core_clk)
    accepted_last <= request_accepted;

  // Acceptances are kept at least two cycles apart, as the top makes them.
  // A channel has one read in flight, and its request slice takes at most
  // one request every two cycles.
  always @*
    if (accepted_last)
      assume (!request_accepted);

endmodule
