# ----------------------------------------------------------------------------
# mode_func.sdc
# Functional mode clocks, case analysis and exceptions
# ----------------------------------------------------------------------------

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period 888.888 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# ch_clk
# ============================================================================

create_clock -name ch_clk -period 1666.666 [get_ports ch_clk]
set_clock_uncertainty -setup 50 [get_clocks ch_clk]
set_clock_uncertainty -hold  8  [get_clocks ch_clk]

# ============================================================================
# Test controls
# ============================================================================

# scan_mode is static and low in functional operation, which keeps the reset
# synchronizer bypass out of the functional paths.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low outside shift, so the scan flops capture D.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Resets
# ============================================================================

set core_reset_first_stage    [get_pins *u_rst_sync_core.u_sync.first_stage*/D]
set channel_reset_first_stage [get_pins *u_rst_sync_channel.u_sync.first_stage*/D]

# core_rst_n is asynchronous and enters its two-flop synchronizer only. The
# zero input delay only gives the timer a start point. One core period bounds
# the pin-to-synchronizer delay, and hold has no meaning for an asynchronous
# pin.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 888.888 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first_stage
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first_stage

# ch_rst_n is asynchronous to both clocks and enters its two-flop synchronizer
# only. Start point, bound and reason as for core_rst_n.
set_input_delay 0 -clock ch_clk [get_ports ch_rst_n]
set_max_delay 888.888 -ignore_clock_latency -from [get_ports ch_rst_n] -to $channel_reset_first_stage
set_false_path -hold -from [get_ports ch_rst_n] -to $channel_reset_first_stage

# ============================================================================
# Crossings between core_clk and ch_clk
# ============================================================================

set first_stages [get_pins *.first_stage*/D]

# Every signal from ch_clk to core_clk enters the first stage of an rlc_sync:
# the write-side Gray pointer, the stray-beat toggle and the channel reset's
# copy. One core period keeps the skew between pointer bits within one
# sampling interval, so the reader never sees more than one Gray step. Hold
# has no meaning between asynchronous clocks.
set_max_delay 888.888 -ignore_clock_latency -from [get_clocks ch_clk] -to $first_stages
set_false_path -hold -from [get_clocks ch_clk] -to $first_stages

# Every signal from core_clk to ch_clk enters the first stage of an rlc_sync:
# the read-side Gray pointer, the request toggle and the core reset's copy.
# Bound and reason as in the other direction.
set_max_delay 888.888 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

set fifo_words [get_cells *.u_fifo.memory*]

# A FIFO word is written at the same ch_clk edge as the Gray pointer that
# releases it, and the pointer needs two more core_clk edges to reach the read
# side. One core period on the word therefore keeps it settled before it is
# read. Hold has no meaning between asynchronous clocks.
set_max_delay 888.888 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
