// ----------------------------------------------------------------------------
// rlc_llr_arbiter.sv
// Page-granular LLR stream arbiter and port buffer
// ----------------------------------------------------------------------------

module rlc_llr_arbiter
  import rlc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [CHANNELS-1:0] channel_tvalid,
  input  logic [CHANNELS-1:0] channel_tlast,
  output logic [CHANNELS-1:0] grant_start,
  output logic                ready_next,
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
  logic                beat_offered;
  logic [521:0]        merged_bus;
  logic                port_ready;
  logic                in_transfer;
  logic                head_valid;
  logic                head_free;
  logic                spare_valid;
  logic [524:0]        spare_data;
  logic [524:0]        head_data;

  // --------------------------------------------------------------------------
  // Page grant
  // --------------------------------------------------------------------------

  assign merged_bus   = east_bus | west_bus;
  assign beat_offered = |(grant & channel_tvalid);
  assign idle         = grant == '0;

  // Page end
  // The partitions' own valid and last reach only this release term, two
  // gates before the grant, so the late wires stay off the search below.
  assign page_end = grant & channel_tvalid & channel_tlast & {CHANNELS{port_ready}};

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
  // Port buffer
  // --------------------------------------------------------------------------

  // Ready copies
  // Every link holds a copy of port_ready, loaded from ready_next at the same
  // edge. The next state must not depend on the partitions' valids, so ready
  // assumes a beat arrives whenever it is high and falls on every stall of a
  // full head. The spare then takes the beat sent in that cycle.
  assign head_free   = !head_valid || llr_tready;
  assign ready_next  = head_free;
  assign in_transfer = beat_offered && port_ready;

  // Control state
  always_ff @(posedge clk)
    if (reset) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      port_ready  <= 1'b0;
    end else begin
      port_ready <= ready_next;
      if (head_free) begin
        head_valid  <= spare_valid || in_transfer;
        spare_valid <= 1'b0;
      end else if (in_transfer) begin
        spare_valid <= 1'b1;
      end
    end

  // Data registers
  // The enables leave out the partitions' valids to keep them off the wide
  // selects. Words loaded without a transfer are never offered.
  always_ff @(posedge clk)
    if (head_free)
      head_data <= spare_valid ? spare_data : {last_granted, merged_bus};

  always_ff @(posedge clk)
    if (port_ready)
      spare_data <= {last_granted, merged_bus};

  assign {llr_tid, llr_tuser, llr_tlast, llr_tdata} = head_data;
  assign llr_tvalid = head_valid && !reset;

endmodule
