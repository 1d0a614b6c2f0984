# ----------------------------------------------------------------------------
# global_route.tcl
# Global routing and repair on routed parasitics
# ----------------------------------------------------------------------------

# Read the SDC with the tree built, so the port budgets follow the mean
# clock arrival from the start.
set ::clock_tree_built 1
source flow/rlc_channel/corners.tcl
read_db build/rlc_channel/5_cts.odb

file mkdir build/rlc_channel/reports

# ============================================================================
# Constraints and parasitics
# ============================================================================

source flow/rlc_channel/placement_setup.tcl
set_propagated_clock [all_clocks]

# ============================================================================
# Global routing
# ============================================================================

# The M6 obstructions that keep a third of the tracks for the top are in the
# database already.
set_global_routing_layer_adjustment M2-M6 0.25

pin_access
# No -allow_congestion: an overflow stops the stage here.
global_route -congestion_iterations 50 \
  -congestion_report_file build/rlc_channel/reports/6_1_congestion.rpt -verbose

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8 -max_buffer_percent 15
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file build/rlc_channel/reports/6_1_congestion_repair.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
set stage 6_1_global_route
source flow/rlc_channel/stage_report.tcl

# ============================================================================
# Save
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

source flow/rlc_channel/supply_check.tcl

write_db build/rlc_channel/6_1_global_route.odb
