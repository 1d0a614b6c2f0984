# ----------------------------------------------------------------------------
# shift_mode.sdc
# Scan shift clock, case analysis and exceptions
# ----------------------------------------------------------------------------

# ============================================================================
# scan_clk
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

# ============================================================================
# Test controls
# ============================================================================

# scan_mode high makes every clock multiplexer pass scan_clk, so the core
# and channel trees of both levels all shift on one clock.
set_case_analysis 1 [get_ports scan_mode]

# scan_en high for the whole shift: every scan flop takes SI and every
# clock gate is forced open by its test enable.
set_case_analysis 1 [get_ports scan_en]
