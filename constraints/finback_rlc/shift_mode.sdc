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

# ============================================================================
# Asynchronous resets
# ============================================================================

# With scan_mode high the reset synchronizers are bypassed, and a reset
# input reaches the registers' reset logic directly. Bound it to one core
# period as in functional mode.
set_max_delay -ignore_clock_latency 888.888 -from [get_ports {core_rst_n ch_rst_n*}]
# Hold is not checked on an asynchronous reset input, because the reset is
# held steady for the whole shift.
set_false_path -hold -from [get_ports {core_rst_n ch_rst_n*}]
