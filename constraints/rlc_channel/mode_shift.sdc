# ----------------------------------------------------------------------------
# mode_shift.sdc
# Scan shift clock and case analysis
# ----------------------------------------------------------------------------

# ============================================================================
# scan_clk
# ============================================================================

# The top's clock multiplexers put scan_clk on both clock pins in shift, so
# one clock reaches both trees.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ch_clk}]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ============================================================================
# Test controls
# ============================================================================

# scan_mode is high throughout test, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is high for the whole shift, so every scan flop loads SI.
set_case_analysis 1 [get_ports scan_en]
