// ----------------------------------------------------------------------------
// rlc_pkg.sv
// Finback-RLC sizes, opcodes and register indices
// ----------------------------------------------------------------------------

package rlc_pkg;

  // Sizing parameter
  localparam int LLR_BUFFER_DEPTH = 3;

  // Range geometry
  localparam int CHANNELS       = 8;
  localparam int WORD_BITS      = 128;
  localparam int BEAT_BITS      = 32;
  localparam int BEATS_PER_WORD = 4;
  localparam int WORDS          = 256;
  localparam int BEATS_PER_READ = 1024;
  localparam int READS          = 7;
  localparam int LLR_BITS       = 4;

  // Command packet fields
  localparam logic [3:0] OPCODE_START  = 4'd1;
  localparam logic [3:0] OPCODE_CONFIG = 4'd2;
  localparam logic [3:0] CHANNEL_ALL   = 4'd15;

  // Configuration register indices
  localparam logic [7:0] REG_OFFSET_LAST = 8'd6;
  localparam logic [7:0] REG_REMAP       = 8'd7;
  localparam logic [7:0] REG_LLR         = 8'd8;

endpackage
