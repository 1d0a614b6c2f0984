# ----------------------------------------------------------------------------
# flat_exceptions.sdc
# Partition exceptions applied to every copy, flat timing
# ----------------------------------------------------------------------------

# flat_timing.tcl reads this file in both modes. FLAT_MODE picks the section.
set flat_mode $::env(FLAT_MODE)

# ============================================================================
# Crossings between core_clk and ch_clkN, func
# ============================================================================

# The top's mode files bound only its own reset ports. The crossings between
# core_clk and ch_clkN inside each u_channelN are bounded by the partition's
# own mode file, which flat timing does not read, so they are repeated here
# for every copy with each copy's own ch_clkN. In shift scan_clk is the one
# clock and there is no crossing.

if {$flat_mode eq "func"} {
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
}

# ============================================================================
# Synchronizer flops, shift
# ============================================================================

# In shift scan_clk clocks every flop, and the top brings it to a copy's
# ch_clk pin about 100 ps before its core_clk pin, so the paths into the
# synchronizer flops become same-clock hold paths that miss. Hold into the D
# pin of every synchronizer flop of every copy is false in shift, and setup
# stays timed. No value such a flop takes in shift reaches a scan chain or a
# port, as `make sync-shift-proof` shows on the partition netlist that flat
# timing reads. It walks each flop's fan-out with scan_en and scan_mode at 1
# and finds only deselected SDFH D pins, other synchronizer flops and ICG
# enables that the test enable overrides. The flops are the plain flops with
# the names that flow/rlc_channel/scan_swap.tcl keeps out of the chains.

if {$flat_mode eq "shift"} {
  foreach channel {0 1 2 3 4 5 6 7} {
    set partition     u_channel$channel
    set synchronizers [get_cells -quiet -filter "ref_name =~ DFFHQN*" \
                         [list $partition/*.first_stage* $partition/*.sync_out* $partition/*u_rst_sync*]]
    if {[llength $synchronizers] == 0} {
      error "flat_exceptions.sdc: no synchronizer flop in $partition"
    }
    set_false_path -hold -to [get_pins -of_objects $synchronizers -filter "lib_pin_name == D"]
  }
}
