// ----------------------------------------------------------------------------
// rlc_req_arbiter.sv
// Round-robin offset request arbiter with port queue
// ----------------------------------------------------------------------------

module rlc_req_arbiter
  import rlc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [CHANNELS-1:0]    channel_reset,
  input  logic [CHANNELS*59-1:0] channel_req_data,
  input  logic [CHANNELS-1:0]    channel_req_valid,
  output logic [CHANNELS-1:0]    channel_req_ready,
  output logic [63:0]            req_data,
  output logic                   req_valid,
  input  logic                   req_ready
);

  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] grant_next;
  logic [2:0]          last_granted;
  logic [2:0]          granted_channel;
  logic [CHANNELS-1:0] candidates;
  logic [CHANNELS-1:0] after_last;
  logic [CHANNELS-1:0] later;
  logic [CHANNELS-1:0] pool;
  logic                taken;
  logic [58:0]         granted_data;
  logic                incoming_valid;
  logic [63:0]         incoming_data;

  logic                ready;
  logic                main_valid;
  logic                spare_valid;
  logic [63:0]         spare_data;
  logic                spare_kept;
  logic                main_free;

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  assign channel_req_ready = grant & {CHANNELS{ready}};
  assign taken             = |(grant & channel_req_valid) && ready;

  // A grant is held until its request is taken. The channel just served is
  // left out of the next choice, because its valid is still high this cycle.
  assign candidates = channel_req_valid & ~(taken ? grant : '0);

  // The search starts after the last grant and wraps round. Candidates above
  // the last grant are masked in first and the lowest one is picked, which
  // keeps the pick to one lowest-bit search instead of a serial loop.
  assign after_last = ~((CHANNELS'(2) << last_granted) - CHANNELS'(1));
  assign later      = candidates & after_last;
  assign pool       = (|later) ? later : candidates;

  always_comb begin
    if (|(grant & channel_req_valid) && !taken)
      grant_next = grant;
    else
      grant_next = pool & (~pool + CHANNELS'(1));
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
  // Channel insertion
  // --------------------------------------------------------------------------

  always_comb begin
    granted_data = '0;
    for (int index = 0; index < CHANNELS; index++)
      granted_data = granted_data | (channel_req_data[index*59 +: 59] & {59{grant[index]}});
  end

  // A request taken from a channel in reset is dropped, as a queued one is.
  assign incoming_valid = taken && !(|(grant & channel_reset));
  assign incoming_data  = {last_granted, granted_data[58:56], 2'b00, granted_data[55:0]};

  // --------------------------------------------------------------------------
  // Port queue
  // --------------------------------------------------------------------------

  // A two-entry skid buffer whose second entry, not yet offered, is
  // deleted while its channel is in reset.
  assign spare_kept    = spare_valid && !channel_reset[spare_data[63:61]];
  assign main_free     = !main_valid || req_ready;

  always_ff @(posedge clk)
    if (reset) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready       <= 1'b0;
    end else if (main_free) begin
      main_valid  <= spare_kept || incoming_valid;
      spare_valid <= 1'b0;
      ready       <= 1'b1;
    end else if (incoming_valid) begin
      spare_valid <= 1'b1;
      ready       <= 1'b0;
    end else begin
      spare_valid <= spare_kept;
      ready       <= !spare_kept;
    end

  always_ff @(posedge clk)
    if (main_free)
      req_data <= spare_kept ? spare_data : incoming_data;

  always_ff @(posedge clk)
    if (ready)
      spare_data <= incoming_data;

  assign req_valid = main_valid && !reset;

endmodule
