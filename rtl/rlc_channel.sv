// ----------------------------------------------------------------------------
// rlc_channel.sv
// Channel partition of the read-level compensator
// ----------------------------------------------------------------------------

module rlc_channel (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ch_clk,
  input  logic         ch_rst_n,

  // PHY receive
  input  logic [31:0]  rx_data,
  input  logic         rx_valid,

  // Commands
  input  logic [56:0]  cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,

  // Offset requests
  output logic [58:0]  req_data,
  output logic         req_valid,
  input  logic         req_ready,
  input  logic         req_accepted,

  // LLR stream
  output logic [511:0] llr_tdata,
  output logic         llr_tvalid,
  output logic         llr_tlast,
  output logic [8:0]   llr_tuser,
  input  logic         llr_tready,

  // Group buffer
  output logic [7:0]   gb_addr,
  output logic         gb_ce,
  output logic         gb_we,
  output logic [255:0] gb_wdata,
  input  logic [255:0] gb_rdata,
  output logic         gb_rcap,

  // Merged-bit buffer
  output logic [7:0]   mb_addr,
  output logic         mb_ce,
  output logic         mb_we,
  output logic [127:0] mb_wdata,
  input  logic [127:0] mb_rdata,
  output logic         mb_rcap,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // PHY receive path and resets
  // --------------------------------------------------------------------------

  logic        core_reset;
  logic        channel_reset;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_pop;
  logic        stray_seen;

  rlc_rx_path u_rx_path (
    .ch_clk           (ch_clk),
    .core_clk         (core_clk),
    .ch_rst_n         (ch_rst_n),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .core_reset       (core_reset),
    .channel_reset    (channel_reset),
    .request_accepted (req_accepted),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_pop         (beat_pop),
    .stray_seen       (stray_seen)
  );

  // --------------------------------------------------------------------------
  // Command skid buffer
  // --------------------------------------------------------------------------

  logic        skid_ready;
  logic        head_valid;
  logic        head_pop;
  logic [56:0] head_data;

  rlc_skid #(.WIDTH(57)) u_cmd_skid (
    .clk       (core_clk),
    .reset     (core_reset),
    .in_valid  (cmd_valid),
    .in_ready  (skid_ready),
    .in_data   (cmd_data),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head_data)
  );

  // The port closes at the edge the core logic enters reset.
  assign cmd_ready = skid_ready & !core_reset;

  // --------------------------------------------------------------------------
  // Range control and table sets
  // --------------------------------------------------------------------------

  logic         config_write;
  logic         pending_load;
  logic         active_load;
  logic         direct_start;
  logic         last_merge_written;
  logic         release_done;
  logic         reading;
  logic         release_phase;
  logic         release_begin;
  logic         first_read;
  logic         erasure;
  logic [7:0]   range_tag;
  logic         page_error;
  logic [335:0] offset_sets;
  logic [15:0]  remap_table;
  logic [31:0]  llr_table;

  rlc_range_ctrl u_range_ctrl (
    .clk                (core_clk),
    .reset              (core_reset),
    .channel_reset      (channel_reset),
    .head_valid         (head_valid),
    .head_start         (head_data[56]),
    .head_tag           (head_data[55:48]),
    .head_pop           (head_pop),
    .config_write       (config_write),
    .pending_load       (pending_load),
    .active_load        (active_load),
    .direct_start       (direct_start),
    .last_merge_written (last_merge_written),
    .release_done       (release_done),
    .stray_seen         (stray_seen),
    .reading            (reading),
    .release_phase      (release_phase),
    .release_begin      (release_begin),
    .first_read         (first_read),
    .erasure            (erasure),
    .range_tag          (range_tag),
    .page_error         (page_error)
  );

  rlc_table_sets u_table_sets (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .config_write (config_write),
    .config_index (head_data[55:48]),
    .config_value (head_data[47:0]),
    .pending_load (pending_load),
    .active_load  (active_load),
    .direct_start (direct_start),
    .offset_sets  (offset_sets),
    .remap_table  (remap_table),
    .llr_table    (llr_table)
  );

  // --------------------------------------------------------------------------
  // Packer and requests
  // --------------------------------------------------------------------------

  logic         word_valid;
  logic [7:0]   word_address;
  logic [2:0]   word_read;
  logic [127:0] word_data;
  logic [2:0]   read_index;
  logic         read_done;

  rlc_packer u_packer (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .channel_reset (channel_reset),
    .reading       (reading),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_pop      (beat_pop),
    .word_valid    (word_valid),
    .word_address  (word_address),
    .word_read     (word_read),
    .word_data     (word_data),
    .read_index    (read_index),
    .read_done     (read_done)
  );

  rlc_request u_request (
    .clk              (core_clk),
    .reset            (core_reset),
    .channel_reset    (channel_reset),
    .first_read       (first_read),
    .read_done        (read_done),
    .read_index       (read_index),
    .range_tag        (range_tag),
    .offset_sets      (offset_sets),
    .request_valid    (req_valid),
    .request_data     (req_data),
    .request_ready    (req_ready)
  );

  // --------------------------------------------------------------------------
  // Buffer controller and output buffer
  // --------------------------------------------------------------------------

  logic [1:0]   buffer_occupancy;
  logic         buffer_pop;
  logic         buffer_write;
  logic [511:0] buffer_word;
  logic         buffer_last;

  rlc_buffer_ctrl u_buffer_ctrl (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .channel_reset      (channel_reset),
    .reading            (reading),
    .release_phase      (release_phase),
    .release_begin      (release_begin),
    .erasure            (erasure),
    .remap_table        (remap_table),
    .llr_table          (llr_table),
    .last_merge_written (last_merge_written),
    .word_valid         (word_valid),
    .word_address       (word_address),
    .word_read          (word_read),
    .word_data          (word_data),
    .buffer_occupancy   (buffer_occupancy),
    .buffer_pop         (buffer_pop),
    .buffer_write       (buffer_write),
    .buffer_word        (buffer_word),
    .buffer_last        (buffer_last),
    .release_done       (release_done),
    .gb_addr            (gb_addr),
    .gb_ce              (gb_ce),
    .gb_we              (gb_we),
    .gb_wdata           (gb_wdata),
    .gb_rdata           (gb_rdata),
    .gb_rcap            (gb_rcap),
    .mb_addr            (mb_addr),
    .mb_ce              (mb_ce),
    .mb_we              (mb_we),
    .mb_wdata           (mb_wdata),
    .mb_rdata           (mb_rdata),
    .mb_rcap            (mb_rcap)
  );

  rlc_out_buffer u_out_buffer (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write      (buffer_write),
    .write_llr  (buffer_word),
    .write_last (buffer_last),
    .write_user ({page_error, range_tag}),
    .occupancy  (buffer_occupancy),
    .pop        (buffer_pop),
    .llr_tdata  (llr_tdata),
    .llr_tvalid (llr_tvalid),
    .llr_tlast  (llr_tlast),
    .llr_tuser  (llr_tuser),
    .llr_tready (llr_tready)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule
