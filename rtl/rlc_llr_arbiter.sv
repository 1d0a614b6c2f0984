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
  input  logic [CHANNELS-1:0] channel_tlast,
  output logic [CHANNELS-1:0] grant_start,
  output logic                skid_ready,
  input  logic [521:0]        east_bus,
  input  logic [521:0]        west_bus,
  output logic [511:0]        llr_tdata,
  output logic                llr_tvalid,
  output logic                llr_tlast,
  output logic [2:0]          llr_tid,
  output logic [8:0]          llr_tuser,
  input  logic                llr_tready
);

  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] grant_next;
  logic [CHANNELS-1:0] page_end;
  logic [CHANNELS-1:0] candidates;
  logic [CHANNELS-1:0] following;
  logic [CHANNELS-1:0] preferred;
  logic [CHANNELS-1:0] pool;
  logic [CHANNELS-1:0] choice;
  logic [CHANNELS-1:0] next_grant;
  logic [2:0]          last_granted;
  logic [2:0]          next_channel;
  logic                idle;
  logic                skid_valid;
  logic                beat_offered;
  logic [521:0]        merged_bus;

  // --------------------------------------------------------------------------
  // Page grant
  // --------------------------------------------------------------------------

  assign merged_bus   = east_bus | west_bus;
  assign beat_offered = |(grant & channel_tvalid);
  assign idle         = grant == '0;

  // Page end
  // The partitions' own valid and last reach only this release term, two
  // gates before the grant, so the late wires stay off the search below.
  assign page_end = grant & channel_tvalid & channel_tlast & {CHANNELS{skid_ready}};

  // Next page choice
  // The search runs a cycle ahead on registered candidates, and its result is
  // registered too, so the grant start comes straight from flip-flops. The
  // channel being served is masked out, because its valid still belongs to
  // its page.
  always_comb
    for (int index = 0; index < CHANNELS; index++)
      following[index] = 3'(index) > last_granted;

  assign preferred = candidates & following;
  assign pool      = preferred != '0 ? preferred : candidates;

  // Lowest channel of the pool
  assign choice = pool & (~pool + 1'b1);

  always_comb begin
    next_channel = '0;
    for (int index = 0; index < CHANNELS; index++)
      if (next_grant[index])
        next_channel = 3'(index);
  end

  // Grant update
  // A released grant leaves one idle cycle, in which the next page starts.
  assign grant_start = next_grant & {CHANNELS{idle}};
  assign grant_next  = (grant & ~page_end) | grant_start;

  always_ff @(posedge clk)
    if (reset) begin
      grant        <= '0;
      candidates   <= '0;
      next_grant   <= '0;
      last_granted <= 3'(CHANNELS - 1);
    end else begin
      grant      <= grant_next;
      candidates <= channel_tvalid & ~grant;
      next_grant <= choice;
      if (grant_start != '0)
        last_granted <= next_channel;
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
