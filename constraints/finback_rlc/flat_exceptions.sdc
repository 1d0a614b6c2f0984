# ----------------------------------------------------------------------------
# flat_exceptions.sdc
# Partition crossings applied to every copy, flat timing
# ----------------------------------------------------------------------------

# The top's mode files bound only its own reset ports. The crossings between
# core_clk and ch_clkN inside each u_channelN are bounded by the partition's
# own mode file, which flat timing does not read, so they are repeated here
# for every copy with each copy's own ch_clkN. Functional mode only: in shift
# scan_clk is the one clock and there is no crossing.

# ============================================================================
# Crossings between core_clk and ch_clkN
# ============================================================================

foreach channel {0 1 2 3 4 5 6 7} {
  set partition     u_channel$channel
  set channel_clock [get_clocks ch_clk$channel]
  set first_stages  [get_pins $partition/*.first_stage*/D]
  set fifo_words    [get_cells $partition/*.u_fifo.memory*]

  # Every signal from ch_clkN to core_clk enters the first stage of an
  # rlc_sync: the write-side Gray pointer, the stray-beat toggle and the
  # channel reset's copy. One core period keeps the skew between pointer bits
  # within one sampling interval, so the reader never sees more than one Gray
  # step. Hold has no meaning between asynchronous clocks.
  set_max_delay 888.888 -ignore_clock_latency -from $channel_clock -to $first_stages
  set_false_path -hold -from $channel_clock -to $first_stages

  # Every signal from core_clk to ch_clkN enters the first stage of an
  # rlc_sync: the read-side Gray pointer, the request toggle and the core
  # reset's copy. Bound and reason as in the other direction.
  set_max_delay 888.888 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
  set_false_path -hold -from [get_clocks core_clk] -to $first_stages

  # A FIFO word is written at the same ch_clkN edge as the Gray pointer that
  # releases it, and the pointer needs two more core_clk edges to reach the
  # read side. One core period on the word therefore keeps it settled before
  # it is read. Hold has no meaning between asynchronous clocks.
  set_max_delay 888.888 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
  set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
}
