# ----------------------------------------------------------------------------
# func_mode.sdc
# Functional mode clocks, case analysis and exceptions
# ----------------------------------------------------------------------------

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period 888.888 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ============================================================================
# ch_clk0 to ch_clk7
# ============================================================================

foreach channel {0 1 2 3 4 5 6 7} {
  create_clock -name ch_clk$channel -period 1666.666 [get_ports ch_clk$channel]
  set_clock_uncertainty -setup 50 [get_clocks ch_clk$channel]
  set_clock_uncertainty -hold   8 [get_clocks ch_clk$channel]
}

# ============================================================================
# Test controls
# ============================================================================

# scan_mode is held low in functional operation, so every clock multiplexer
# passes its functional clock and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low outside shift, so scan flops capture D and the clock gates
# follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# The chain inputs are held low in functional operation, where every scan
# flop takes D.
set_case_analysis 0 [get_ports scan_in*]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The resets enter two-flop synchronizers at the top and in every partition.
# Bound their flight time to one core period, so that every copy of a reset
# lands within one cycle, and leave hold to the synchronizers.
set_max_delay -ignore_clock_latency 888.888 -from [get_ports {core_rst_n ch_rst_n*}]
# Hold is not checked on an asynchronous reset input, because its first
# register stage resolves any arrival time.
set_false_path -hold -from [get_ports {core_rst_n ch_rst_n*}]
