# ----------------------------------------------------------------------------
# corners.sdc
# On-chip variation derates for the ss, tt and ff corners
# ----------------------------------------------------------------------------

# ============================================================================
# Standard cells, partitions and nets
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# SRAM macros
# ============================================================================

# The fakeram Liberty exists only at the typical corner, so its delays carry
# a 10% derate at every corner.
foreach macro {fakeram7_256x256 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
