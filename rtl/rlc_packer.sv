// ----------------------------------------------------------------------------
// rlc_packer.sv
// Packs FIFO beats into 128-bitline words
// ----------------------------------------------------------------------------

module rlc_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         channel_reset,
  input  logic         reading,

  // FIFO head
  input  logic         beat_valid,
  input  logic [31:0]  beat_data,
  output logic         beat_pop,

  // Words and read progress
  output logic         word_valid,
  output logic [7:0]   word_address,
  output logic [2:0]   word_read,
  output logic [127:0] word_data,
  output logic [2:0]   read_index,
  output logic         read_done
);

  logic       accept;
  logic [9:0] beat_count;
  logic       word_complete;

  // Beats are always popped. Outside a read, or during a channel reset, they
  // are dropped because the FIFO holds only requested data.
  assign beat_pop      = beat_valid;
  assign accept        = beat_valid & reading & !channel_reset;
  assign word_complete = accept & (beat_count[1:0] == 2'd3);
  assign read_done     = accept & (beat_count == 10'd1023);

  // --------------------------------------------------------------------------
  // Beat and read counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk)
    if (reset || channel_reset || !reading) begin
      beat_count <= 10'd0;
      read_index <= 3'd0;
    end else if (accept) begin
      beat_count <= beat_count + 10'd1;
      if (read_done)
        read_index <= read_index + 3'd1;
    end

  always_ff @(posedge clk)
    if (reset)
      word_valid <= 1'b0;
    else
      word_valid <= word_complete;

  // --------------------------------------------------------------------------
  // Beat lanes
  // --------------------------------------------------------------------------

  // Beats 0 to 2 wait in their own lanes, so the finished word stays stable
  // until the next word completes, at least four cycles later.
  logic [2:0]  lane_clk;
  logic [95:0] lane_data;
  logic        word_clk;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [31:0] lane_beat;

    rlc_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (accept && beat_count[1:0] == 2'(lane)),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane])
      lane_beat <= beat_data;

    assign lane_data[32*lane +: 32] = lane_beat;
  end

  rlc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_complete),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data    <= {beat_data, lane_data};
    word_address <= beat_count[9:2];
    word_read    <= read_index;
  end

endmodule
