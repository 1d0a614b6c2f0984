// ----------------------------------------------------------------------------
// rlc_range_ctrl.sv
// Command head decode and range phase control
// ----------------------------------------------------------------------------

module rlc_range_ctrl (
  input  logic       clk,
  input  logic       reset,
  input  logic       channel_reset,

  // Command skid buffer head
  input  logic       head_valid,
  input  logic       head_start,
  input  logic [7:0] head_tag,
  output logic       head_pop,
  output logic       config_write,

  // Table set loads
  output logic       pending_load,
  output logic       active_load,
  output logic       direct_start,

  // Range progress
  input  logic       last_merge_written,
  input  logic       release_done,
  input  logic       stray_seen,
  output logic       reading,
  output logic       release_phase,
  output logic       release_begin,
  output logic       first_read,
  output logic       erasure,
  output logic [7:0] range_tag,
  output logic       page_error
);

  logic       range_active;
  logic       range_free;
  logic       head_waiting;
  logic       pending_valid;
  logic       pending_erasure;
  logic [7:0] pending_tag;
  logic       promote;
  logic       activation_erasure;
  logic       abort;
  logic       erasure_next;
  logic       stray_flag;

  // --------------------------------------------------------------------------
  // Command head
  // --------------------------------------------------------------------------

  // The buffers are free after this edge when no range is active or the
  // active range writes its last word now.
  assign range_free   = !range_active | release_done;
  assign head_waiting = head_valid & head_start & !pending_valid;
  assign config_write = head_valid & !head_start;
  assign direct_start = head_waiting & range_free;
  assign pending_load = head_waiting & !range_free;
  assign head_pop     = config_write | direct_start | pending_load;

  // --------------------------------------------------------------------------
  // Range phases
  // --------------------------------------------------------------------------

  assign reading            = range_active & !release_phase;
  assign promote            = pending_valid & range_free;
  assign active_load        = direct_start | promote;
  assign activation_erasure = channel_reset | (promote & pending_erasure);
  assign abort              = channel_reset & reading & !last_merge_written;
  assign first_read         = active_load & !activation_erasure;
  assign release_begin      = (active_load & activation_erasure) | abort | last_merge_written;
  assign erasure_next       = active_load ? activation_erasure : (erasure | abort);

  always_ff @(posedge clk)
    if (reset) begin
      pending_valid <= 1'b0;
      range_active  <= 1'b0;
      release_phase <= 1'b0;
      erasure       <= 1'b0;
    end else begin
      pending_valid <= pending_load | (pending_valid & !promote);
      erasure       <= erasure_next;
      if (active_load) begin
        range_active  <= 1'b1;
        release_phase <= activation_erasure;
      end else if (release_done) begin
        range_active  <= 1'b0;
        release_phase <= 1'b0;
      end else if (abort || last_merge_written) begin
        release_phase <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (pending_load) begin
      pending_erasure <= channel_reset;
      pending_tag     <= head_tag;
    end

  always_ff @(posedge clk)
    if (active_load)
      range_tag <= promote ? pending_tag : head_tag;

  // --------------------------------------------------------------------------
  // Error flag
  // --------------------------------------------------------------------------

  // Stray beats flag the next page whose release begins, including one seen
  // in the same cycle as that release begins.
  always_ff @(posedge clk)
    if (reset) begin
      stray_flag <= 1'b0;
      page_error <= 1'b0;
    end else if (release_begin) begin
      stray_flag <= 1'b0;
      page_error <= erasure_next | stray_flag | stray_seen;
    end else begin
      stray_flag <= stray_flag | stray_seen;
    end

endmodule
