# ----------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement of the partition
# ----------------------------------------------------------------------------

source flow/rlc_channel/corners.tcl
read_db build/rlc_channel/3_pdn.odb

# ============================================================================
# Constraints and parasitics
# ============================================================================

source flow/rlc_channel/placement_setup.tcl

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density 0.65

write_db build/rlc_channel/4_1_global_place.odb
