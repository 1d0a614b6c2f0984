// ----------------------------------------------------------------------------
// rlc_table_sets.sv
// Staged, pending and active configuration table sets
// ----------------------------------------------------------------------------

module rlc_table_sets
  import rlc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Configuration write
  input  logic         config_write,
  input  logic [7:0]   config_index,
  input  logic [47:0]  config_value,

  // Snapshots
  input  logic         pending_load,
  input  logic         active_load,
  input  logic         direct_start,
  output logic [335:0] offset_sets,
  output logic [15:0]  remap_table,
  output logic [31:0]  llr_table
);

  localparam int SET_BITS = 7 * 48 + 16 + 32;

  logic [SET_BITS-1:0] staged_set;
  logic [SET_BITS-1:0] pending_set;
  logic [SET_BITS-1:0] active_set;

  // --------------------------------------------------------------------------
  // Staged set
  // --------------------------------------------------------------------------

  // Each register has its own clock gate, opened by its write or by the core
  // reset, so the flops need no hold multiplexer.
  for (genvar set = 0; set < 7; set++) begin : g_offset
    logic        offset_clk;
    logic [47:0] offset_value;

    rlc_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (reset | (config_write & (config_index == 8'(set)))),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk)
      if (reset)
        offset_value <= '0;
      else
        offset_value <= config_value;

    assign staged_set[48*set +: 48] = offset_value;
  end

  logic        remap_enable;
  logic        llr_enable;
  logic        remap_clk;
  logic        llr_clk;
  logic [15:0] remap_value;
  logic [31:0] llr_value;

  assign remap_enable = reset | (config_write & (config_index == REG_REMAP));
  assign llr_enable   = reset | (config_write & (config_index == REG_LLR));

  rlc_clock_gate u_remap_gate (
    .clk         (clk),
    .enable      (remap_enable),
    .test_enable (scan_en),
    .gated_clk   (remap_clk)
  );

  always_ff @(posedge remap_clk)
    if (reset)
      remap_value <= '0;
    else
      remap_value <= config_value[15:0];

  rlc_clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (llr_enable),
    .test_enable (scan_en),
    .gated_clk   (llr_clk)
  );

  always_ff @(posedge llr_clk)
    if (reset)
      llr_value <= '0;
    else
      llr_value <= config_value[31:0];

  assign staged_set[336 +: 16] = remap_value;
  assign staged_set[352 +: 32] = llr_value;

  // --------------------------------------------------------------------------
  // Pending and active sets
  // --------------------------------------------------------------------------

  logic pending_clk;
  logic active_clk;

  rlc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk)
    pending_set <= staged_set;

  rlc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk)
    if (direct_start)
      active_set <= staged_set;
    else
      active_set <= pending_set;

  assign offset_sets = active_set[335:0];
  assign remap_table = active_set[336 +: 16];
  assign llr_table   = active_set[352 +: 32];

endmodule
