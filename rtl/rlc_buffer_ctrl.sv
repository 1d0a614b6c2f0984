// ----------------------------------------------------------------------------
// rlc_buffer_ctrl.sv
// Group and merged-bit buffer schedule and release pipeline
// ----------------------------------------------------------------------------

module rlc_buffer_ctrl
  import rlc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         channel_reset,

  // Range state
  input  logic         reading,
  input  logic         release_phase,
  input  logic         release_begin,
  input  logic         erasure,
  input  logic [15:0]  remap_table,
  input  logic [31:0]  llr_table,
  output logic         last_merge_written,

  // Packed words
  input  logic         word_valid,
  input  logic [7:0]   word_address,
  input  logic [2:0]   word_read,
  input  logic [127:0] word_data,

  // Output buffer
  input  logic [1:0]   buffer_occupancy,
  input  logic         buffer_pop,
  output logic         buffer_write,
  output logic [511:0] buffer_word,
  output logic         buffer_last,
  output logic         release_done,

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
  output logic         mb_rcap
);

  // --------------------------------------------------------------------------
  // Read-modify-write pipeline
  // --------------------------------------------------------------------------

  logic       issue;
  logic [2:0] merge_read;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       group_write;
  logic       merged_write;

  assign issue = word_valid & reading & !channel_reset;

  // A channel reset drops the words in flight. A write already due at this
  // edge still goes out, which is harmless for an aborted range.
  always_ff @(posedge clk)
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid & !channel_reset;
      stage3_valid <= stage2_valid & !channel_reset;
    end

  always_ff @(posedge clk)
    if (issue)
      merge_read <= word_read;

  assign group_write  = stage3_valid & (merge_read < 3'd3);
  assign merged_write = stage3_valid & (merge_read >= 3'd3);

  assign last_merge_written = stage3_valid & (merge_read == 3'd6) & (gb_addr == 8'd255);

  // --------------------------------------------------------------------------
  // Release pipeline
  // --------------------------------------------------------------------------

  logic       release_first;
  logic       release_reading;
  logic       release_first_next;
  logic       release_reading_next;
  logic [7:0] release_address_next;
  logic       sram_valid;
  logic       register_valid;
  logic       stall;
  logic       stall_held;
  logic [7:0] release_count;
  logic [2:0] occupancy_after;

  // The top read registers hold while stall_held is high. Their word is
  // written one edge later, so no word is lost or repeated.
  assign buffer_write = release_phase & register_valid & !stall_held;
  assign buffer_last  = release_count == 8'd255;
  assign release_done = buffer_write & buffer_last;

  // The stall is decided from the occupancy after this edge, so the address
  // register holds at once and the word already in the SRAM stage still has
  // room one edge later.
  assign occupancy_after = {1'b0, buffer_occupancy} + {2'b00, buffer_write} - {2'b00, buffer_pop};
  assign stall           = release_phase & ({1'b0, occupancy_after} + 4'd1 > 4'(LLR_BUFFER_DEPTH));

  always_comb begin
    release_first_next   = release_first;
    release_reading_next = release_reading;
    release_address_next = gb_addr;
    if (release_begin)
      release_first_next = 1'b1;
    else if (release_phase && !stall) begin
      if (release_first) begin
        release_first_next   = 1'b0;
        release_reading_next = 1'b1;
        release_address_next = 8'd0;
      end else if (release_reading) begin
        if (gb_addr == 8'd255)
          release_reading_next = 1'b0;
        else
          release_address_next = gb_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk)
    if (reset) begin
      release_first   <= 1'b0;
      release_reading <= 1'b0;
      sram_valid      <= 1'b0;
      register_valid  <= 1'b0;
      stall_held      <= 1'b0;
    end else begin
      release_first   <= release_first_next;
      release_reading <= release_reading_next;
      sram_valid      <= release_reading;
      stall_held      <= stall;
      if (gb_rcap)
        register_valid <= sram_valid;
    end

  always_ff @(posedge clk)
    if (reset || release_begin)
      release_count <= 8'd0;
    else if (buffer_write)
      release_count <= release_count + 8'd1;

  // --------------------------------------------------------------------------
  // Macro control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk)
    if (reset) begin
      gb_ce   <= 1'b0;
      gb_we   <= 1'b0;
      gb_rcap <= 1'b0;
      mb_ce   <= 1'b0;
      mb_we   <= 1'b0;
      mb_rcap <= 1'b0;
    end else if (release_phase) begin
      gb_ce   <= release_reading_next;
      gb_we   <= 1'b0;
      gb_rcap <= !stall;
      mb_ce   <= release_reading_next;
      mb_we   <= 1'b0;
      mb_rcap <= !stall;
    end else begin
      gb_ce   <= group_write | (issue & (word_read != 3'd0));
      gb_we   <= group_write;
      gb_rcap <= stage1_valid & (merge_read != 3'd0);
      mb_ce   <= merged_write | (issue & (word_read >= 3'd3));
      mb_we   <= merged_write;
      mb_rcap <= stage1_valid & (merge_read >= 3'd3);
    end

  always_ff @(posedge clk)
    if (reset) begin
      gb_addr <= 8'd0;
      mb_addr <= 8'd0;
    end else if (release_phase) begin
      gb_addr <= release_address_next;
      mb_addr <= release_address_next;
    end else if (issue) begin
      gb_addr <= word_address;
      mb_addr <= word_address;
    end

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  logic [255:0] group_next;
  logic [127:0] merged_next;
  logic         group_clk;
  logic         merged_clk;

  rlc_group_update u_group_update (
    .read_index  (merge_read[1:0]),
    .neighbor    (word_data),
    .group_old   (gb_rdata),
    .remap_table (remap_table),
    .group_new   (group_next)
  );

  rlc_merge u_merge (
    .group_select (2'(merge_read - 3'd3)),
    .reread       (word_data),
    .group        (gb_rdata),
    .merged_old   (mb_rdata),
    .merged_new   (merged_next)
  );

  rlc_clock_gate u_group_wdata_gate (
    .clk         (clk),
    .enable      (group_write),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  rlc_clock_gate u_merged_wdata_gate (
    .clk         (clk),
    .enable      (merged_write),
    .test_enable (scan_en),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge group_clk)
    gb_wdata <= group_next;

  always_ff @(posedge merged_clk)
    mb_wdata <= merged_next;

  // --------------------------------------------------------------------------
  // LLR mapping
  // --------------------------------------------------------------------------

  rlc_llr_map u_llr_map (
    .group     (gb_rdata),
    .hard      (mb_rdata),
    .llr_table (llr_table),
    .erasure   (erasure),
    .llr       (buffer_word)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks judge only once reset has acted: a simulation may start from
  // any state, and the reset synchronizers take cycles to assert reset.
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  // Words arrive at least four cycles apart, so one access is in flight.
  always @(posedge clk)
    if (reset_seen && !reset) begin
      single_access: assert (!(issue && (stage1_valid || stage2_valid || stage3_valid)));
      no_access_in_release: assert (!(release_phase && (issue || stage3_valid)));
    end

endmodule
