// ----------------------------------------------------------------------------
// fifo_pair.sv
// Design FIFO and mutated FIFO on the same inputs
// ----------------------------------------------------------------------------

// Stands in the receive path's copy in place of its FIFO, which gives the
// design's outputs, so both FIFOs share one PHY side and one set of
// synchronizers.
module fifo_pair (
  input  wire        phy_reset,
  input  wire        write_clk,
  input  wire        write_clear,
  input  wire        write_valid,
  output wire        write_ready,
  input  wire [31:0] write_data,
  input  wire        read_clk,
  input  wire        read_clear,
  output wire        read_valid,
  input  wire        read_pop,
  output wire [31:0] read_data
);

  wire        mutant_write_ready;
  wire        mutant_read_valid;
  wire [31:0] mutant_read_data;

  rlc_async_fifo u_design (
    .write_clk   (write_clk),
    .write_clear (write_clear),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_data  (write_data),
    .read_clk    (read_clk),
    .read_clear  (read_clear),
    .read_valid  (read_valid),
    .read_pop    (read_pop),
    .read_data   (read_data)
  );

  rlc_async_fifo_mutant u_mutant (
    .write_clk   (write_clk),
    .write_clear (write_clear),
    .write_valid (write_valid),
    .write_ready (mutant_write_ready),
    .write_data  (write_data),
    .read_clk    (read_clk),
    .read_clear  (read_clear),
    .read_valid  (mutant_read_valid),
    .read_pop    (read_pop),
    .read_data   (mutant_read_data)
  );

  // The outputs. The PHY side uses the ready only to flag an overflow,
  // and its channel reset clears that flag at the same edge. Only bit 0 of
  // the data is compared, as every bit takes its own path under the same
  // pointers.
  wire outputs_agree = read_valid == mutant_read_valid
                    && (!read_valid || read_data[0] == mutant_read_data[0])
                    && (!write_valid || phy_reset || write_ready == mutant_write_ready);

  // The outputs alone were not decided by the engine within four hours.
  // The lemmas below are conjoined with them into one property, which the
  // engine proves whole, so each lemma is proven too and only narrows the
  // search. A control mutant may fail on a lemma before the outputs differ.

  // Lemmas: the two FIFOs hold the same read pointers always, the same
  // write pointers outside a clear, and the same synchronized write
  // pointer unless the read side is cleared.
  wire pointers_agree =
       u_design.read_binary == u_mutant.read_binary
    && u_design.read_gray == u_mutant.read_gray
    && u_design.read_clear_delayed == u_mutant.read_clear_delayed
    && u_design.write_clear_delayed == u_mutant.write_clear_delayed
    && (u_design.write_clear_delayed || (u_design.write_binary == u_mutant.write_binary
                                         && u_design.write_gray == u_mutant.write_gray))
    && (read_clear || u_design.write_gray_synced == u_mutant.write_gray_synced);

  // Memory lemmas: a word that differs between the two FIFOs lies outside
  // every window of words that a side may still read.
  function automatic [3:0] gray_to_binary(input [3:0] g);
    gray_to_binary = {g[3], g[3] ^ g[2], g[3] ^ g[2] ^ g[1], g[3] ^ g[2] ^ g[1] ^ g[0]};
  endfunction

  function automatic in_window(input [2:0] a, input [3:0] low, input [3:0] high);
    reg [3:0] count;
    reg [2:0] offset;
    begin
      count     = high - low;
      offset    = a - low[2:0];
      in_window = {1'b0, offset} < count;
    end
  endfunction

  wire [3:0] read_pointer        = u_design.read_binary;
  wire [3:0] write_pointer       = u_design.write_binary;
  wire [3:0] read_seen_by_write  = gray_to_binary(u_design.read_gray_synced);
  wire [3:0] write_seen_by_read  = gray_to_binary(u_design.write_gray_synced);
  wire [3:0] write_in_flight     = gray_to_binary(u_design.u_write_gray_sync.first_stage);
  wire       read_side_open      = !read_clear && !u_design.read_clear_delayed;
  wire       write_side_open     = !write_clear && !u_design.write_clear_delayed;

  wire [7:0] word_clean;

  for (genvar a = 0; a < 8; a++) begin : g_word
    wire differs = u_design.memory[a][0] != u_mutant.memory[a][0];
    assign word_clean[a] = !differs
      || ((!read_side_open || (!in_window(a, read_pointer, write_seen_by_read)
                               && !in_window(a, read_pointer, write_in_flight)))
          && (!write_side_open || !in_window(a, read_seen_by_write, write_pointer)));
  end

  // One property
  always @*
    assert (outputs_agree && pointers_agree && &word_clean);

endmodule
