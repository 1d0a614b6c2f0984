// ----------------------------------------------------------------------------
// request_equivalence.sv
// Request register and request slice against a mutated copy
// ----------------------------------------------------------------------------

// The partition's resets come from its receive path and the slice's from the
// top's own synchronizers, with both clocks free. Range events are free
// inputs paced as a channel paces them: one request at a time, the next
// read event only after the slice has passed the request on, and none in a
// reset after its first cycle.
module request_equivalence (
  input  wire         ch_clk,
  input  wire         core_clk,
  input  wire         ch_rst_n,
  input  wire         core_rst_n,
  input  wire         scan_mode,
  input  wire         first_read,
  input  wire         read_done,
  input  wire [2:0]   read_index,
  input  wire [7:0]   range_tag,
  input  wire [335:0] offset_sets,
  input  wire         arbiter_ready
);

  // --------------------------------------------------------------------------
  // Resets of both levels
  // --------------------------------------------------------------------------

  wire core_reset;
  wire channel_reset;
  wire top_core_reset;
  wire top_channel_reset;
  wire slice_reset = top_core_reset | top_channel_reset;

  rlc_rx_path u_rx_path (
    .ch_clk           (ch_clk),
    .core_clk         (core_clk),
    .ch_rst_n         (ch_rst_n),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .rx_data          (32'd0),
    .rx_valid         (1'b0),
    .core_reset       (core_reset),
    .channel_reset    (channel_reset),
    .request_accepted (1'b0),
    .beat_valid       (),
    .beat_data        (),
    .beat_pop         (1'b0),
    .stray_seen       ()
  );

  rlc_reset_sync u_top_core_reset (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (top_core_reset)
  );

  rlc_reset_sync u_top_channel_reset (
    .clk        (core_clk),
    .reset_n_in (ch_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (top_channel_reset)
  );

  // --------------------------------------------------------------------------
  // Design and mutant, each with its slice
  // --------------------------------------------------------------------------

  wire        design_request_valid;
  wire [58:0] design_request_data;
  wire        design_slice_ready;
  wire        design_slice_valid;
  wire [63:0] design_slice_data;
  wire        mutant_request_valid;
  wire [58:0] mutant_request_data;
  wire        mutant_slice_ready;
  wire        mutant_slice_valid;
  wire [63:0] mutant_slice_data;

  rlc_request u_design (
    .clk              (core_clk),
    .reset            (core_reset),
    .channel_reset    (channel_reset),
    .first_read       (first_read),
    .read_done        (read_done),
    .read_index       (read_index),
    .range_tag        (range_tag),
    .offset_sets      (offset_sets),
    .request_valid    (design_request_valid),
    .request_data     (design_request_data),
    .request_ready    (design_slice_ready & !slice_reset)
  );

  // The slices take their default width, the request in the low bits.
  rlc_slice u_design_slice (
    .clk       (core_clk),
    .reset     (slice_reset),
    .in_valid  (design_request_valid),
    .in_ready  (design_slice_ready),
    .in_data   ({5'd0, design_request_data}),
    .out_valid (design_slice_valid),
    .out_ready (arbiter_ready),
    .out_data  (design_slice_data)
  );

  rlc_request_mutant u_mutant (
    .clk              (core_clk),
    .reset            (core_reset),
    .channel_reset    (channel_reset),
    .first_read       (first_read),
    .read_done        (read_done),
    .read_index       (read_index),
    .range_tag        (range_tag),
    .offset_sets      (offset_sets),
    .request_valid    (mutant_request_valid),
    .request_data     (mutant_request_data),
    .request_ready    (mutant_slice_ready & !slice_reset)
  );

  rlc_slice u_mutant_slice (
    .clk       (core_clk),
    .reset     (slice_reset),
    .in_valid  (mutant_request_valid),
    .in_ready  (mutant_slice_ready),
    .in_data   ({5'd0, mutant_request_data}),
    .out_valid (mutant_slice_valid),
    .out_ready (arbiter_ready),
    .out_data  (mutant_slice_data)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  clock_environment u_environment (
    .ch_clk     (ch_clk),
    .core_clk   (core_clk),
    .ch_rst_n   (ch_rst_n),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode)
  );

  // Request pacing
  reg in_flight   = 1'b0;
  reg outstanding = 1'b0;
  reg reset_last  = 1'b1;

  always @(posedge core_clk) begin
    reset_last <= core_reset;
    if (core_reset || channel_reset) begin
      in_flight   <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      if (design_slice_valid && arbiter_ready) begin
        in_flight   <= 1'b0;
        outstanding <= 1'b1;
      end
      if (read_done)
        outstanding <= 1'b0;
      if (first_read || (read_done && read_index != 3'd6))
        in_flight <= 1'b1;
    end
  end

  // A range has reads 0 to 6 only.
  always @* begin
    assume (read_index != 3'd7);
    if (first_read)
      assume (!in_flight && !outstanding && !read_done);
    if (read_done)
      assume (outstanding && !in_flight);
    if (first_read || read_done)
      assume (!channel_reset && !(core_reset && reset_last));
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // One property, so that the prover works on a single output
  wire outputs_agree = design_slice_valid == mutant_slice_valid
                    && (!design_slice_valid || design_slice_data == mutant_slice_data);
  always @*
    assert (outputs_agree);

endmodule
