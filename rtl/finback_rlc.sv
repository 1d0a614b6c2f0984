// ----------------------------------------------------------------------------
// finback_rlc.sv
// Finback-RLC top level with eight channel partitions
// ----------------------------------------------------------------------------

module finback_rlc
  import rlc_pkg::*;
(
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,
  // PHY receive
  input  logic         ch_clk0,
  input  logic         ch_rst_n0,
  input  logic [31:0]  rx0_data,
  input  logic         rx0_valid,
  input  logic         ch_clk1,
  input  logic         ch_rst_n1,
  input  logic [31:0]  rx1_data,
  input  logic         rx1_valid,
  input  logic         ch_clk2,
  input  logic         ch_rst_n2,
  input  logic [31:0]  rx2_data,
  input  logic         rx2_valid,
  input  logic         ch_clk3,
  input  logic         ch_rst_n3,
  input  logic [31:0]  rx3_data,
  input  logic         rx3_valid,
  input  logic         ch_clk4,
  input  logic         ch_rst_n4,
  input  logic [31:0]  rx4_data,
  input  logic         rx4_valid,
  input  logic         ch_clk5,
  input  logic         ch_rst_n5,
  input  logic [31:0]  rx5_data,
  input  logic         rx5_valid,
  input  logic         ch_clk6,
  input  logic         ch_rst_n6,
  input  logic [31:0]  rx6_data,
  input  logic         rx6_valid,
  input  logic         ch_clk7,
  input  logic         ch_rst_n7,
  input  logic [31:0]  rx7_data,
  input  logic         rx7_valid,

  // Commands
  input  logic [63:0]  cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,

  // Offset requests
  output logic [63:0]  req_data,
  output logic         req_valid,
  input  logic         req_ready,

  // LLR stream
  output logic [511:0] llr_tdata,
  output logic         llr_tvalid,
  output logic         llr_tlast,
  output logic [2:0]   llr_tid,
  output logic [8:0]   llr_tuser,
  input  logic         llr_tready,

  // Scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  logic                   core_clock;
  logic [CHANNELS-1:0]    ch_clock;
  logic                   core_reset;
  logic [CHANNELS-1:0]    channel_reset;

  logic [56:0]            channel_cmd_data;
  logic [CHANNELS-1:0]    channel_cmd_valid;
  logic [CHANNELS-1:0]    channel_cmd_ready;
  logic [CHANNELS*59-1:0] partition_req_data;
  logic [CHANNELS-1:0]    partition_req_valid;
  logic [CHANNELS-1:0]    partition_req_ready;
  logic [CHANNELS-1:0]    partition_req_accepted;
  logic [CHANNELS-1:0]    slice_reset;
  logic [CHANNELS-1:0]    slice_ready;
  logic [CHANNELS*59-1:0] channel_req_data;
  logic [CHANNELS-1:0]    channel_req_valid;
  logic [CHANNELS-1:0]    channel_req_ready;
  logic [CHANNELS-1:0]    channel_tvalid;
  logic [CHANNELS-1:0]    channel_tready;
  logic [CHANNELS-1:0]    llr_valid_copy;
  logic [CHANNELS-1:0]    llr_grant_start;
  logic                   llr_ready_next;
  logic [511:0]           channel_tdata [CHANNELS];
  logic [CHANNELS-1:0]    channel_tlast;
  logic [8:0]             channel_tuser [CHANNELS];
  logic [522:0]           llr_bus [CHANNELS];

  logic [7:0]             gb_addr [CHANNELS];
  logic [CHANNELS-1:0]    gb_ce;
  logic [CHANNELS-1:0]    gb_we;
  logic [255:0]           gb_wdata [CHANNELS];
  logic [255:0]           gb_sram_rdata [CHANNELS];
  logic [255:0]           gb_rdata [CHANNELS];
  logic [CHANNELS-1:0]    gb_rcap;
  logic [7:0]             mb_addr [CHANNELS];
  logic [CHANNELS-1:0]    mb_ce;
  logic [CHANNELS-1:0]    mb_we;
  logic [127:0]           mb_wdata [CHANNELS];
  logic [127:0]           mb_sram_rdata [CHANNELS];
  logic [127:0]           mb_rdata [CHANNELS];
  logic [CHANNELS-1:0]    mb_rcap;

  // --------------------------------------------------------------------------
  // Clock multiplexers
  // --------------------------------------------------------------------------

  rlc_clock_mux u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  rlc_clock_mux u_ch_clk_mux0 (
    .clk       (ch_clk0),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ch_clock[0])
  );

  rlc_clock_mux u_ch_clk_mux1 (
    .clk       (ch_clk1),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ch_clock[1])
  );

  rlc_clock_mux u_ch_clk_mux2 (
    .clk       (ch_clk2),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ch_clock[2])
  );

  rlc_clock_mux u_ch_clk_mux3 (
    .clk       (ch_clk3),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ch_clock[3])
  );

  rlc_clock_mux u_ch_clk_mux4 (
    .clk       (ch_clk4),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ch_clock[4])
  );

  rlc_clock_mux u_ch_clk_mux5 (
    .clk       (ch_clk5),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ch_clock[5])
  );

  rlc_clock_mux u_ch_clk_mux6 (
    .clk       (ch_clk6),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ch_clock[6])
  );

  rlc_clock_mux u_ch_clk_mux7 (
    .clk       (ch_clk7),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ch_clock[7])
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  rlc_reset_sync u_rst_sync_core (
    .clk        (core_clock),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset)
  );

  rlc_reset_sync u_rst_sync_ch0 (
    .clk        (core_clock),
    .reset_n_in (ch_rst_n0),
    .scan_mode  (scan_mode),
    .reset_out  (channel_reset[0])
  );

  rlc_reset_sync u_rst_sync_ch1 (
    .clk        (core_clock),
    .reset_n_in (ch_rst_n1),
    .scan_mode  (scan_mode),
    .reset_out  (channel_reset[1])
  );

  rlc_reset_sync u_rst_sync_ch2 (
    .clk        (core_clock),
    .reset_n_in (ch_rst_n2),
    .scan_mode  (scan_mode),
    .reset_out  (channel_reset[2])
  );

  rlc_reset_sync u_rst_sync_ch3 (
    .clk        (core_clock),
    .reset_n_in (ch_rst_n3),
    .scan_mode  (scan_mode),
    .reset_out  (channel_reset[3])
  );

  rlc_reset_sync u_rst_sync_ch4 (
    .clk        (core_clock),
    .reset_n_in (ch_rst_n4),
    .scan_mode  (scan_mode),
    .reset_out  (channel_reset[4])
  );

  rlc_reset_sync u_rst_sync_ch5 (
    .clk        (core_clock),
    .reset_n_in (ch_rst_n5),
    .scan_mode  (scan_mode),
    .reset_out  (channel_reset[5])
  );

  rlc_reset_sync u_rst_sync_ch6 (
    .clk        (core_clock),
    .reset_n_in (ch_rst_n6),
    .scan_mode  (scan_mode),
    .reset_out  (channel_reset[6])
  );

  rlc_reset_sync u_rst_sync_ch7 (
    .clk        (core_clock),
    .reset_n_in (ch_rst_n7),
    .scan_mode  (scan_mode),
    .reset_out  (channel_reset[7])
  );

  // --------------------------------------------------------------------------
  // Command decoder
  // --------------------------------------------------------------------------

  rlc_cmd_decoder u_cmd_decoder (
    .clk               (core_clock),
    .reset             (core_reset),
    .cmd_data          (cmd_data),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .channel_cmd_data  (channel_cmd_data),
    .channel_cmd_valid (channel_cmd_valid),
    .channel_cmd_ready (channel_cmd_ready)
  );

  // --------------------------------------------------------------------------
  // Request slices
  // --------------------------------------------------------------------------

  // Each partition's requests are registered near the partition, because
  // the wire to the arbiter in the north band and the round-robin pick do
  // not fit in one cycle together. A channel reset empties its slice, as it
  // empties the arbiter's spare entry.
  assign slice_reset = channel_reset | {CHANNELS{core_reset}};

  // The ports close at the edge the slices enter reset.
  assign partition_req_ready = slice_ready & ~slice_reset;

  rlc_slice #(.WIDTH(59)) u_req_slice0 (
    .clk       (core_clock),
    .reset     (slice_reset[0]),
    .in_valid  (partition_req_valid[0]),
    .in_ready  (slice_ready[0]),
    .in_data   (partition_req_data[0*59 +: 59]),
    .out_valid (channel_req_valid[0]),
    .out_ready (channel_req_ready[0]),
    .out_data  (channel_req_data[0*59 +: 59])
  );

  rlc_slice #(.WIDTH(59)) u_req_slice1 (
    .clk       (core_clock),
    .reset     (slice_reset[1]),
    .in_valid  (partition_req_valid[1]),
    .in_ready  (slice_ready[1]),
    .in_data   (partition_req_data[1*59 +: 59]),
    .out_valid (channel_req_valid[1]),
    .out_ready (channel_req_ready[1]),
    .out_data  (channel_req_data[1*59 +: 59])
  );

  rlc_slice #(.WIDTH(59)) u_req_slice2 (
    .clk       (core_clock),
    .reset     (slice_reset[2]),
    .in_valid  (partition_req_valid[2]),
    .in_ready  (slice_ready[2]),
    .in_data   (partition_req_data[2*59 +: 59]),
    .out_valid (channel_req_valid[2]),
    .out_ready (channel_req_ready[2]),
    .out_data  (channel_req_data[2*59 +: 59])
  );

  rlc_slice #(.WIDTH(59)) u_req_slice3 (
    .clk       (core_clock),
    .reset     (slice_reset[3]),
    .in_valid  (partition_req_valid[3]),
    .in_ready  (slice_ready[3]),
    .in_data   (partition_req_data[3*59 +: 59]),
    .out_valid (channel_req_valid[3]),
    .out_ready (channel_req_ready[3]),
    .out_data  (channel_req_data[3*59 +: 59])
  );

  rlc_slice #(.WIDTH(59)) u_req_slice4 (
    .clk       (core_clock),
    .reset     (slice_reset[4]),
    .in_valid  (partition_req_valid[4]),
    .in_ready  (slice_ready[4]),
    .in_data   (partition_req_data[4*59 +: 59]),
    .out_valid (channel_req_valid[4]),
    .out_ready (channel_req_ready[4]),
    .out_data  (channel_req_data[4*59 +: 59])
  );

  rlc_slice #(.WIDTH(59)) u_req_slice5 (
    .clk       (core_clock),
    .reset     (slice_reset[5]),
    .in_valid  (partition_req_valid[5]),
    .in_ready  (slice_ready[5]),
    .in_data   (partition_req_data[5*59 +: 59]),
    .out_valid (channel_req_valid[5]),
    .out_ready (channel_req_ready[5]),
    .out_data  (channel_req_data[5*59 +: 59])
  );

  rlc_slice #(.WIDTH(59)) u_req_slice6 (
    .clk       (core_clock),
    .reset     (slice_reset[6]),
    .in_valid  (partition_req_valid[6]),
    .in_ready  (slice_ready[6]),
    .in_data   (partition_req_data[6*59 +: 59]),
    .out_valid (channel_req_valid[6]),
    .out_ready (channel_req_ready[6]),
    .out_data  (channel_req_data[6*59 +: 59])
  );

  rlc_slice #(.WIDTH(59)) u_req_slice7 (
    .clk       (core_clock),
    .reset     (slice_reset[7]),
    .in_valid  (partition_req_valid[7]),
    .in_ready  (slice_ready[7]),
    .in_data   (partition_req_data[7*59 +: 59]),
    .out_valid (channel_req_valid[7]),
    .out_ready (channel_req_ready[7]),
    .out_data  (channel_req_data[7*59 +: 59])
  );

  // --------------------------------------------------------------------------
  // Request arbiter
  // --------------------------------------------------------------------------

  rlc_req_arbiter u_req_arbiter (
    .clk               (core_clock),
    .reset             (core_reset),
    .channel_reset     (channel_reset),
    .channel_req_data  (channel_req_data),
    .channel_req_valid (channel_req_valid),
    .channel_req_ready (channel_req_ready),
    .req_data          (req_data),
    .req_valid         (req_valid),
    .req_ready         (req_ready)
  );

  // Each partition arms its PHY side's frame from this pulse, in the cycle
  // after its request is accepted on req_data, so that a request withdrawn
  // by a core reset before acceptance arms nothing. req_valid is low from
  // the edge after the top's reset is asserted, so the pulse needs no reset.
  always_ff @(posedge core_clock)
    partition_req_accepted <= (req_valid && req_ready) ? CHANNELS'(1) << req_data[63:61] : '0;

  // --------------------------------------------------------------------------
  // LLR arbiter and AND-OR chain
  // --------------------------------------------------------------------------

  rlc_llr_arbiter u_llr_arbiter (
    .clk            (core_clock),
    .reset          (core_reset),
    .valid_copy     (llr_valid_copy),
    .grant_start    (llr_grant_start),
    .ready_next     (llr_ready_next),
    .east_bus       (llr_bus[3]),
    .west_bus       (llr_bus[4]),
    .llr_tdata      (llr_tdata),
    .llr_tvalid     (llr_tvalid),
    .llr_tlast      (llr_tlast),
    .llr_tid        (llr_tid),
    .llr_tuser      (llr_tuser),
    .llr_tready     (llr_tready)
  );

  // Channels 0 to 3 chain eastward and 7 to 4 westward, meeting at the port.
  // Links 1 and 6 register the bus, so no path crosses more than two link
  // boxes, and the end links have no bus input to tie off.

  rlc_llr_link #(
    .UPSTREAM (1'b0)
  ) u_llr_link0 (
    .clk         (core_clock),
    .reset       (core_reset),
    .grant_start (llr_grant_start[0]),
    .ready_next  (llr_ready_next),
    .llr_tdata   (channel_tdata[0]),
    .llr_tvalid  (channel_tvalid[0]),
    .llr_tlast   (channel_tlast[0]),
    .llr_tuser   (channel_tuser[0]),
    .llr_tready  (channel_tready[0]),
    .valid_copy  (llr_valid_copy[0]),
    .bus_in      (),
    .bus_out     (llr_bus[0])
  );

  rlc_llr_link #(
    .REGISTER_STAGE (1'b1)
  ) u_llr_link1 (
    .clk         (core_clock),
    .reset       (core_reset),
    .grant_start (llr_grant_start[1]),
    .ready_next  (llr_ready_next),
    .llr_tdata   (channel_tdata[1]),
    .llr_tvalid  (channel_tvalid[1]),
    .llr_tlast   (channel_tlast[1]),
    .llr_tuser   (channel_tuser[1]),
    .llr_tready  (channel_tready[1]),
    .valid_copy  (llr_valid_copy[1]),
    .bus_in      (llr_bus[0]),
    .bus_out     (llr_bus[1])
  );

  rlc_llr_link u_llr_link2 (
    .clk         (core_clock),
    .reset       (core_reset),
    .grant_start (llr_grant_start[2]),
    .ready_next  (llr_ready_next),
    .llr_tdata   (channel_tdata[2]),
    .llr_tvalid  (channel_tvalid[2]),
    .llr_tlast   (channel_tlast[2]),
    .llr_tuser   (channel_tuser[2]),
    .llr_tready  (channel_tready[2]),
    .valid_copy  (llr_valid_copy[2]),
    .bus_in      (llr_bus[1]),
    .bus_out     (llr_bus[2])
  );

  rlc_llr_link u_llr_link3 (
    .clk         (core_clock),
    .reset       (core_reset),
    .grant_start (llr_grant_start[3]),
    .ready_next  (llr_ready_next),
    .llr_tdata   (channel_tdata[3]),
    .llr_tvalid  (channel_tvalid[3]),
    .llr_tlast   (channel_tlast[3]),
    .llr_tuser   (channel_tuser[3]),
    .llr_tready  (channel_tready[3]),
    .valid_copy  (llr_valid_copy[3]),
    .bus_in      (llr_bus[2]),
    .bus_out     (llr_bus[3])
  );

  rlc_llr_link u_llr_link4 (
    .clk         (core_clock),
    .reset       (core_reset),
    .grant_start (llr_grant_start[4]),
    .ready_next  (llr_ready_next),
    .llr_tdata   (channel_tdata[4]),
    .llr_tvalid  (channel_tvalid[4]),
    .llr_tlast   (channel_tlast[4]),
    .llr_tuser   (channel_tuser[4]),
    .llr_tready  (channel_tready[4]),
    .valid_copy  (llr_valid_copy[4]),
    .bus_in      (llr_bus[5]),
    .bus_out     (llr_bus[4])
  );

  rlc_llr_link u_llr_link5 (
    .clk         (core_clock),
    .reset       (core_reset),
    .grant_start (llr_grant_start[5]),
    .ready_next  (llr_ready_next),
    .llr_tdata   (channel_tdata[5]),
    .llr_tvalid  (channel_tvalid[5]),
    .llr_tlast   (channel_tlast[5]),
    .llr_tuser   (channel_tuser[5]),
    .llr_tready  (channel_tready[5]),
    .valid_copy  (llr_valid_copy[5]),
    .bus_in      (llr_bus[6]),
    .bus_out     (llr_bus[5])
  );

  rlc_llr_link #(
    .REGISTER_STAGE (1'b1)
  ) u_llr_link6 (
    .clk         (core_clock),
    .reset       (core_reset),
    .grant_start (llr_grant_start[6]),
    .ready_next  (llr_ready_next),
    .llr_tdata   (channel_tdata[6]),
    .llr_tvalid  (channel_tvalid[6]),
    .llr_tlast   (channel_tlast[6]),
    .llr_tuser   (channel_tuser[6]),
    .llr_tready  (channel_tready[6]),
    .valid_copy  (llr_valid_copy[6]),
    .bus_in      (llr_bus[7]),
    .bus_out     (llr_bus[6])
  );

  rlc_llr_link #(
    .UPSTREAM (1'b0)
  ) u_llr_link7 (
    .clk         (core_clock),
    .reset       (core_reset),
    .grant_start (llr_grant_start[7]),
    .ready_next  (llr_ready_next),
    .llr_tdata   (channel_tdata[7]),
    .llr_tvalid  (channel_tvalid[7]),
    .llr_tlast   (channel_tlast[7]),
    .llr_tuser   (channel_tuser[7]),
    .llr_tready  (channel_tready[7]),
    .valid_copy  (llr_valid_copy[7]),
    .bus_in      (),
    .bus_out     (llr_bus[7])
  );

  // --------------------------------------------------------------------------
  // Channel columns
  // --------------------------------------------------------------------------

  // Channel 0
  rlc_channel u_channel0 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .ch_clk       (ch_clock[0]),
    .ch_rst_n     (ch_rst_n0),
    .rx_data      (rx0_data),
    .rx_valid     (rx0_valid),
    .cmd_data     (channel_cmd_data),
    .cmd_valid    (channel_cmd_valid[0]),
    .cmd_ready    (channel_cmd_ready[0]),
    .req_data     (partition_req_data[0*59 +: 59]),
    .req_valid    (partition_req_valid[0]),
    .req_ready    (partition_req_ready[0]),
    .req_accepted (partition_req_accepted[0]),
    .llr_tdata    (channel_tdata[0]),
    .llr_tvalid   (channel_tvalid[0]),
    .llr_tlast    (channel_tlast[0]),
    .llr_tuser    (channel_tuser[0]),
    .llr_tready   (channel_tready[0]),
    .gb_addr      (gb_addr[0]),
    .gb_ce        (gb_ce[0]),
    .gb_we        (gb_we[0]),
    .gb_wdata     (gb_wdata[0]),
    .gb_rdata     (gb_rdata[0]),
    .gb_rcap      (gb_rcap[0]),
    .mb_addr      (mb_addr[0]),
    .mb_ce        (mb_ce[0]),
    .mb_we        (mb_we[0]),
    .mb_wdata     (mb_wdata[0]),
    .mb_rdata     (mb_rdata[0]),
    .mb_rcap      (mb_rcap[0]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  rlc_sram_256x256 u_gb_sram0 (
    .clk   (core_clock),
    .ce    (gb_ce[0]),
    .we    (gb_we[0]),
    .addr  (gb_addr[0]),
    .wdata (gb_wdata[0]),
    .rdata (gb_sram_rdata[0])
  );

  rlc_read_register #(.WIDTH(256)) u_gb_rdreg0 (
    .clk     (core_clock),
    .capture (gb_rcap[0]),
    .scan_en (scan_en),
    .d       (gb_sram_rdata[0]),
    .q       (gb_rdata[0])
  );

  rlc_sram_256x128 u_mb_sram0 (
    .clk   (core_clock),
    .ce    (mb_ce[0]),
    .we    (mb_we[0]),
    .addr  (mb_addr[0]),
    .wdata (mb_wdata[0]),
    .rdata (mb_sram_rdata[0])
  );

  rlc_read_register #(.WIDTH(128)) u_mb_rdreg0 (
    .clk     (core_clock),
    .capture (mb_rcap[0]),
    .scan_en (scan_en),
    .d       (mb_sram_rdata[0]),
    .q       (mb_rdata[0])
  );

  // Channel 1
  rlc_channel u_channel1 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .ch_clk       (ch_clock[1]),
    .ch_rst_n     (ch_rst_n1),
    .rx_data      (rx1_data),
    .rx_valid     (rx1_valid),
    .cmd_data     (channel_cmd_data),
    .cmd_valid    (channel_cmd_valid[1]),
    .cmd_ready    (channel_cmd_ready[1]),
    .req_data     (partition_req_data[1*59 +: 59]),
    .req_valid    (partition_req_valid[1]),
    .req_ready    (partition_req_ready[1]),
    .req_accepted (partition_req_accepted[1]),
    .llr_tdata    (channel_tdata[1]),
    .llr_tvalid   (channel_tvalid[1]),
    .llr_tlast    (channel_tlast[1]),
    .llr_tuser    (channel_tuser[1]),
    .llr_tready   (channel_tready[1]),
    .gb_addr      (gb_addr[1]),
    .gb_ce        (gb_ce[1]),
    .gb_we        (gb_we[1]),
    .gb_wdata     (gb_wdata[1]),
    .gb_rdata     (gb_rdata[1]),
    .gb_rcap      (gb_rcap[1]),
    .mb_addr      (mb_addr[1]),
    .mb_ce        (mb_ce[1]),
    .mb_we        (mb_we[1]),
    .mb_wdata     (mb_wdata[1]),
    .mb_rdata     (mb_rdata[1]),
    .mb_rcap      (mb_rcap[1]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  rlc_sram_256x256 u_gb_sram1 (
    .clk   (core_clock),
    .ce    (gb_ce[1]),
    .we    (gb_we[1]),
    .addr  (gb_addr[1]),
    .wdata (gb_wdata[1]),
    .rdata (gb_sram_rdata[1])
  );

  rlc_read_register #(.WIDTH(256)) u_gb_rdreg1 (
    .clk     (core_clock),
    .capture (gb_rcap[1]),
    .scan_en (scan_en),
    .d       (gb_sram_rdata[1]),
    .q       (gb_rdata[1])
  );

  rlc_sram_256x128 u_mb_sram1 (
    .clk   (core_clock),
    .ce    (mb_ce[1]),
    .we    (mb_we[1]),
    .addr  (mb_addr[1]),
    .wdata (mb_wdata[1]),
    .rdata (mb_sram_rdata[1])
  );

  rlc_read_register #(.WIDTH(128)) u_mb_rdreg1 (
    .clk     (core_clock),
    .capture (mb_rcap[1]),
    .scan_en (scan_en),
    .d       (mb_sram_rdata[1]),
    .q       (mb_rdata[1])
  );

  // Channel 2
  rlc_channel u_channel2 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .ch_clk       (ch_clock[2]),
    .ch_rst_n     (ch_rst_n2),
    .rx_data      (rx2_data),
    .rx_valid     (rx2_valid),
    .cmd_data     (channel_cmd_data),
    .cmd_valid    (channel_cmd_valid[2]),
    .cmd_ready    (channel_cmd_ready[2]),
    .req_data     (partition_req_data[2*59 +: 59]),
    .req_valid    (partition_req_valid[2]),
    .req_ready    (partition_req_ready[2]),
    .req_accepted (partition_req_accepted[2]),
    .llr_tdata    (channel_tdata[2]),
    .llr_tvalid   (channel_tvalid[2]),
    .llr_tlast    (channel_tlast[2]),
    .llr_tuser    (channel_tuser[2]),
    .llr_tready   (channel_tready[2]),
    .gb_addr      (gb_addr[2]),
    .gb_ce        (gb_ce[2]),
    .gb_we        (gb_we[2]),
    .gb_wdata     (gb_wdata[2]),
    .gb_rdata     (gb_rdata[2]),
    .gb_rcap      (gb_rcap[2]),
    .mb_addr      (mb_addr[2]),
    .mb_ce        (mb_ce[2]),
    .mb_we        (mb_we[2]),
    .mb_wdata     (mb_wdata[2]),
    .mb_rdata     (mb_rdata[2]),
    .mb_rcap      (mb_rcap[2]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  rlc_sram_256x256 u_gb_sram2 (
    .clk   (core_clock),
    .ce    (gb_ce[2]),
    .we    (gb_we[2]),
    .addr  (gb_addr[2]),
    .wdata (gb_wdata[2]),
    .rdata (gb_sram_rdata[2])
  );

  rlc_read_register #(.WIDTH(256)) u_gb_rdreg2 (
    .clk     (core_clock),
    .capture (gb_rcap[2]),
    .scan_en (scan_en),
    .d       (gb_sram_rdata[2]),
    .q       (gb_rdata[2])
  );

  rlc_sram_256x128 u_mb_sram2 (
    .clk   (core_clock),
    .ce    (mb_ce[2]),
    .we    (mb_we[2]),
    .addr  (mb_addr[2]),
    .wdata (mb_wdata[2]),
    .rdata (mb_sram_rdata[2])
  );

  rlc_read_register #(.WIDTH(128)) u_mb_rdreg2 (
    .clk     (core_clock),
    .capture (mb_rcap[2]),
    .scan_en (scan_en),
    .d       (mb_sram_rdata[2]),
    .q       (mb_rdata[2])
  );

  // Channel 3
  rlc_channel u_channel3 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .ch_clk       (ch_clock[3]),
    .ch_rst_n     (ch_rst_n3),
    .rx_data      (rx3_data),
    .rx_valid     (rx3_valid),
    .cmd_data     (channel_cmd_data),
    .cmd_valid    (channel_cmd_valid[3]),
    .cmd_ready    (channel_cmd_ready[3]),
    .req_data     (partition_req_data[3*59 +: 59]),
    .req_valid    (partition_req_valid[3]),
    .req_ready    (partition_req_ready[3]),
    .req_accepted (partition_req_accepted[3]),
    .llr_tdata    (channel_tdata[3]),
    .llr_tvalid   (channel_tvalid[3]),
    .llr_tlast    (channel_tlast[3]),
    .llr_tuser    (channel_tuser[3]),
    .llr_tready   (channel_tready[3]),
    .gb_addr      (gb_addr[3]),
    .gb_ce        (gb_ce[3]),
    .gb_we        (gb_we[3]),
    .gb_wdata     (gb_wdata[3]),
    .gb_rdata     (gb_rdata[3]),
    .gb_rcap      (gb_rcap[3]),
    .mb_addr      (mb_addr[3]),
    .mb_ce        (mb_ce[3]),
    .mb_we        (mb_we[3]),
    .mb_wdata     (mb_wdata[3]),
    .mb_rdata     (mb_rdata[3]),
    .mb_rcap      (mb_rcap[3]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  rlc_sram_256x256 u_gb_sram3 (
    .clk   (core_clock),
    .ce    (gb_ce[3]),
    .we    (gb_we[3]),
    .addr  (gb_addr[3]),
    .wdata (gb_wdata[3]),
    .rdata (gb_sram_rdata[3])
  );

  rlc_read_register #(.WIDTH(256)) u_gb_rdreg3 (
    .clk     (core_clock),
    .capture (gb_rcap[3]),
    .scan_en (scan_en),
    .d       (gb_sram_rdata[3]),
    .q       (gb_rdata[3])
  );

  rlc_sram_256x128 u_mb_sram3 (
    .clk   (core_clock),
    .ce    (mb_ce[3]),
    .we    (mb_we[3]),
    .addr  (mb_addr[3]),
    .wdata (mb_wdata[3]),
    .rdata (mb_sram_rdata[3])
  );

  rlc_read_register #(.WIDTH(128)) u_mb_rdreg3 (
    .clk     (core_clock),
    .capture (mb_rcap[3]),
    .scan_en (scan_en),
    .d       (mb_sram_rdata[3]),
    .q       (mb_rdata[3])
  );

  // Channel 4
  rlc_channel u_channel4 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .ch_clk       (ch_clock[4]),
    .ch_rst_n     (ch_rst_n4),
    .rx_data      (rx4_data),
    .rx_valid     (rx4_valid),
    .cmd_data     (channel_cmd_data),
    .cmd_valid    (channel_cmd_valid[4]),
    .cmd_ready    (channel_cmd_ready[4]),
    .req_data     (partition_req_data[4*59 +: 59]),
    .req_valid    (partition_req_valid[4]),
    .req_ready    (partition_req_ready[4]),
    .req_accepted (partition_req_accepted[4]),
    .llr_tdata    (channel_tdata[4]),
    .llr_tvalid   (channel_tvalid[4]),
    .llr_tlast    (channel_tlast[4]),
    .llr_tuser    (channel_tuser[4]),
    .llr_tready   (channel_tready[4]),
    .gb_addr      (gb_addr[4]),
    .gb_ce        (gb_ce[4]),
    .gb_we        (gb_we[4]),
    .gb_wdata     (gb_wdata[4]),
    .gb_rdata     (gb_rdata[4]),
    .gb_rcap      (gb_rcap[4]),
    .mb_addr      (mb_addr[4]),
    .mb_ce        (mb_ce[4]),
    .mb_we        (mb_we[4]),
    .mb_wdata     (mb_wdata[4]),
    .mb_rdata     (mb_rdata[4]),
    .mb_rcap      (mb_rcap[4]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[39:32]),
    .scan_out     (scan_out[39:32])
  );

  rlc_sram_256x256 u_gb_sram4 (
    .clk   (core_clock),
    .ce    (gb_ce[4]),
    .we    (gb_we[4]),
    .addr  (gb_addr[4]),
    .wdata (gb_wdata[4]),
    .rdata (gb_sram_rdata[4])
  );

  rlc_read_register #(.WIDTH(256)) u_gb_rdreg4 (
    .clk     (core_clock),
    .capture (gb_rcap[4]),
    .scan_en (scan_en),
    .d       (gb_sram_rdata[4]),
    .q       (gb_rdata[4])
  );

  rlc_sram_256x128 u_mb_sram4 (
    .clk   (core_clock),
    .ce    (mb_ce[4]),
    .we    (mb_we[4]),
    .addr  (mb_addr[4]),
    .wdata (mb_wdata[4]),
    .rdata (mb_sram_rdata[4])
  );

  rlc_read_register #(.WIDTH(128)) u_mb_rdreg4 (
    .clk     (core_clock),
    .capture (mb_rcap[4]),
    .scan_en (scan_en),
    .d       (mb_sram_rdata[4]),
    .q       (mb_rdata[4])
  );

  // Channel 5
  rlc_channel u_channel5 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .ch_clk       (ch_clock[5]),
    .ch_rst_n     (ch_rst_n5),
    .rx_data      (rx5_data),
    .rx_valid     (rx5_valid),
    .cmd_data     (channel_cmd_data),
    .cmd_valid    (channel_cmd_valid[5]),
    .cmd_ready    (channel_cmd_ready[5]),
    .req_data     (partition_req_data[5*59 +: 59]),
    .req_valid    (partition_req_valid[5]),
    .req_ready    (partition_req_ready[5]),
    .req_accepted (partition_req_accepted[5]),
    .llr_tdata    (channel_tdata[5]),
    .llr_tvalid   (channel_tvalid[5]),
    .llr_tlast    (channel_tlast[5]),
    .llr_tuser    (channel_tuser[5]),
    .llr_tready   (channel_tready[5]),
    .gb_addr      (gb_addr[5]),
    .gb_ce        (gb_ce[5]),
    .gb_we        (gb_we[5]),
    .gb_wdata     (gb_wdata[5]),
    .gb_rdata     (gb_rdata[5]),
    .gb_rcap      (gb_rcap[5]),
    .mb_addr      (mb_addr[5]),
    .mb_ce        (mb_ce[5]),
    .mb_we        (mb_we[5]),
    .mb_wdata     (mb_wdata[5]),
    .mb_rdata     (mb_rdata[5]),
    .mb_rcap      (mb_rcap[5]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:40]),
    .scan_out     (scan_out[47:40])
  );

  rlc_sram_256x256 u_gb_sram5 (
    .clk   (core_clock),
    .ce    (gb_ce[5]),
    .we    (gb_we[5]),
    .addr  (gb_addr[5]),
    .wdata (gb_wdata[5]),
    .rdata (gb_sram_rdata[5])
  );

  rlc_read_register #(.WIDTH(256)) u_gb_rdreg5 (
    .clk     (core_clock),
    .capture (gb_rcap[5]),
    .scan_en (scan_en),
    .d       (gb_sram_rdata[5]),
    .q       (gb_rdata[5])
  );

  rlc_sram_256x128 u_mb_sram5 (
    .clk   (core_clock),
    .ce    (mb_ce[5]),
    .we    (mb_we[5]),
    .addr  (mb_addr[5]),
    .wdata (mb_wdata[5]),
    .rdata (mb_sram_rdata[5])
  );

  rlc_read_register #(.WIDTH(128)) u_mb_rdreg5 (
    .clk     (core_clock),
    .capture (mb_rcap[5]),
    .scan_en (scan_en),
    .d       (mb_sram_rdata[5]),
    .q       (mb_rdata[5])
  );

  // Channel 6
  rlc_channel u_channel6 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .ch_clk       (ch_clock[6]),
    .ch_rst_n     (ch_rst_n6),
    .rx_data      (rx6_data),
    .rx_valid     (rx6_valid),
    .cmd_data     (channel_cmd_data),
    .cmd_valid    (channel_cmd_valid[6]),
    .cmd_ready    (channel_cmd_ready[6]),
    .req_data     (partition_req_data[6*59 +: 59]),
    .req_valid    (partition_req_valid[6]),
    .req_ready    (partition_req_ready[6]),
    .req_accepted (partition_req_accepted[6]),
    .llr_tdata    (channel_tdata[6]),
    .llr_tvalid   (channel_tvalid[6]),
    .llr_tlast    (channel_tlast[6]),
    .llr_tuser    (channel_tuser[6]),
    .llr_tready   (channel_tready[6]),
    .gb_addr      (gb_addr[6]),
    .gb_ce        (gb_ce[6]),
    .gb_we        (gb_we[6]),
    .gb_wdata     (gb_wdata[6]),
    .gb_rdata     (gb_rdata[6]),
    .gb_rcap      (gb_rcap[6]),
    .mb_addr      (mb_addr[6]),
    .mb_ce        (mb_ce[6]),
    .mb_we        (mb_we[6]),
    .mb_wdata     (mb_wdata[6]),
    .mb_rdata     (mb_rdata[6]),
    .mb_rcap      (mb_rcap[6]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[55:48]),
    .scan_out     (scan_out[55:48])
  );

  rlc_sram_256x256 u_gb_sram6 (
    .clk   (core_clock),
    .ce    (gb_ce[6]),
    .we    (gb_we[6]),
    .addr  (gb_addr[6]),
    .wdata (gb_wdata[6]),
    .rdata (gb_sram_rdata[6])
  );

  rlc_read_register #(.WIDTH(256)) u_gb_rdreg6 (
    .clk     (core_clock),
    .capture (gb_rcap[6]),
    .scan_en (scan_en),
    .d       (gb_sram_rdata[6]),
    .q       (gb_rdata[6])
  );

  rlc_sram_256x128 u_mb_sram6 (
    .clk   (core_clock),
    .ce    (mb_ce[6]),
    .we    (mb_we[6]),
    .addr  (mb_addr[6]),
    .wdata (mb_wdata[6]),
    .rdata (mb_sram_rdata[6])
  );

  rlc_read_register #(.WIDTH(128)) u_mb_rdreg6 (
    .clk     (core_clock),
    .capture (mb_rcap[6]),
    .scan_en (scan_en),
    .d       (mb_sram_rdata[6]),
    .q       (mb_rdata[6])
  );

  // Channel 7
  rlc_channel u_channel7 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .ch_clk       (ch_clock[7]),
    .ch_rst_n     (ch_rst_n7),
    .rx_data      (rx7_data),
    .rx_valid     (rx7_valid),
    .cmd_data     (channel_cmd_data),
    .cmd_valid    (channel_cmd_valid[7]),
    .cmd_ready    (channel_cmd_ready[7]),
    .req_data     (partition_req_data[7*59 +: 59]),
    .req_valid    (partition_req_valid[7]),
    .req_ready    (partition_req_ready[7]),
    .req_accepted (partition_req_accepted[7]),
    .llr_tdata    (channel_tdata[7]),
    .llr_tvalid   (channel_tvalid[7]),
    .llr_tlast    (channel_tlast[7]),
    .llr_tuser    (channel_tuser[7]),
    .llr_tready   (channel_tready[7]),
    .gb_addr      (gb_addr[7]),
    .gb_ce        (gb_ce[7]),
    .gb_we        (gb_we[7]),
    .gb_wdata     (gb_wdata[7]),
    .gb_rdata     (gb_rdata[7]),
    .gb_rcap      (gb_rcap[7]),
    .mb_addr      (mb_addr[7]),
    .mb_ce        (mb_ce[7]),
    .mb_we        (mb_we[7]),
    .mb_wdata     (mb_wdata[7]),
    .mb_rdata     (mb_rdata[7]),
    .mb_rcap      (mb_rcap[7]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[63:56]),
    .scan_out     (scan_out[63:56])
  );

  rlc_sram_256x256 u_gb_sram7 (
    .clk   (core_clock),
    .ce    (gb_ce[7]),
    .we    (gb_we[7]),
    .addr  (gb_addr[7]),
    .wdata (gb_wdata[7]),
    .rdata (gb_sram_rdata[7])
  );

  rlc_read_register #(.WIDTH(256)) u_gb_rdreg7 (
    .clk     (core_clock),
    .capture (gb_rcap[7]),
    .scan_en (scan_en),
    .d       (gb_sram_rdata[7]),
    .q       (gb_rdata[7])
  );

  rlc_sram_256x128 u_mb_sram7 (
    .clk   (core_clock),
    .ce    (mb_ce[7]),
    .we    (mb_we[7]),
    .addr  (mb_addr[7]),
    .wdata (mb_wdata[7]),
    .rdata (mb_sram_rdata[7])
  );

  rlc_read_register #(.WIDTH(128)) u_mb_rdreg7 (
    .clk     (core_clock),
    .capture (mb_rcap[7]),
    .scan_en (scan_en),
    .d       (mb_sram_rdata[7]),
    .q       (mb_rdata[7])
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The top's own chains are stitched after placement. Until then their
  // outputs are tied low and their inputs are left unread.
  assign scan_out[71:64] = '0;

endmodule
