// ----------------------------------------------------------------------------
// rlc_llr_arbiter.sv
// Page-granular LLR stream arbiter and port skid buffer
// ----------------------------------------------------------------------------

module rlc_llr_arbiter
  import rlc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [CHANNELS-1:0] channel_tvalid,
  output logic [CHANNELS-1:0] channel_tready,
  output logic [CHANNELS-1:0] grant,
  input  logic [521:0]        east_bus,
  input  logic [521:0]        west_bus,
  output logic [511:0]        llr_tdata,
  output logic                llr_tvalid,
  output logic                llr_tlast,
  output logic [2:0]          llr_tid,
  output logic [8:0]          llr_tuser,
  input  logic                llr_tready
);

  logic [CHANNELS-1:0] grant_next;
  logic [CHANNELS-1:0] candidates;
  logic [2:0]          last_granted;
  logic [2:0]          granted_channel;
  logic                skid_ready;
  logic                skid_valid;
  logic                beat_offered;
  logic                beat_taken;
  logic                page_done;
  logic [521:0]        merged_bus;

  // --------------------------------------------------------------------------
  // Page grant
  // --------------------------------------------------------------------------

  assign merged_bus     = east_bus | west_bus;
  assign channel_tready = grant & {CHANNELS{skid_ready}};
  assign beat_offered   = |(grant & channel_tvalid);
  assign beat_taken     = beat_offered && skid_ready;
  assign page_done      = beat_taken && merged_bus[512];

  // The channel that has just finished is left out of the next choice,
  // because its valid still belongs to the last beat.
  assign candidates = channel_tvalid & ~grant;

  always_comb begin
    grant_next = grant;
    if (grant == '0 || page_done) begin
      grant_next = '0;
      for (int step = 1; step <= CHANNELS; step++)
        if (grant_next == '0 && candidates[3'(last_granted + step)])
          grant_next[3'(last_granted + step)] = 1'b1;
    end
  end

  always_comb begin
    granted_channel = '0;
    for (int index = 0; index < CHANNELS; index++)
      if (grant_next[index])
        granted_channel = 3'(index);
  end

  always_ff @(posedge clk)
    if (reset) begin
      grant        <= '0;
      last_granted <= 3'(CHANNELS - 1);
    end else begin
      grant <= grant_next;
      if (grant_next != '0)
        last_granted <= granted_channel;
    end

  // --------------------------------------------------------------------------
  // Port skid buffer
  // --------------------------------------------------------------------------

  rlc_skid #(.WIDTH(525)) u_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (beat_offered),
    .in_ready  (skid_ready),
    .in_data   ({last_granted, merged_bus}),
    .out_valid (skid_valid),
    .out_ready (llr_tready),
    .out_data  ({llr_tid, llr_tuser, llr_tlast, llr_tdata})
  );

  assign llr_tvalid = skid_valid && !reset;

endmodule
