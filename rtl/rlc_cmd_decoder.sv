// ----------------------------------------------------------------------------
// rlc_cmd_decoder.sv
// Command packet decoder and per-channel delivery
// ----------------------------------------------------------------------------

module rlc_cmd_decoder
  import rlc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [63:0]         cmd_data,
  input  logic                cmd_valid,
  output logic                cmd_ready,
  output logic [56:0]         channel_cmd_data,
  output logic [CHANNELS-1:0] channel_cmd_valid,
  input  logic [CHANNELS-1:0] channel_cmd_ready
);

  logic                skid_ready;
  logic                head_valid;
  logic                head_pop;
  logic [63:0]         head_data;
  logic [3:0]          opcode;
  logic [3:0]          channel;
  logic                is_start;
  logic                is_config;
  logic [CHANNELS-1:0] target;
  logic [CHANNELS-1:0] remaining;

  // Input skid buffer
  rlc_skid #(.WIDTH(64)) u_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (cmd_valid),
    .in_ready  (skid_ready),
    .in_data   (cmd_data),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head_data)
  );

  assign cmd_ready = skid_ready && !reset;

  // Packet decode
  assign opcode    = head_data[63:60];
  assign channel   = head_data[59:56];
  assign is_start  = opcode == OPCODE_START;
  assign is_config = opcode == OPCODE_CONFIG;

  always_comb begin
    target = '0;
    if ((is_start || is_config) && !channel[3])
      target[channel[2:0]] = 1'b1;
    else if (is_config && channel == CHANNEL_ALL)
      target = '1;
  end

  // Delivery. The head is popped once every addressed channel has taken the
  // packet, and a dropped packet has no target, so it is popped at once.
  assign remaining = channel_cmd_valid & ~channel_cmd_ready;
  assign head_pop  = remaining == '0;

  always_ff @(posedge clk)
    if (reset)
      channel_cmd_valid <= '0;
    else if (head_pop)
      channel_cmd_valid <= head_valid ? target : '0;
    else
      channel_cmd_valid <= remaining;

  always_ff @(posedge clk)
    if (head_pop)
      channel_cmd_data <= {is_start, head_data[55:0]};

endmodule
