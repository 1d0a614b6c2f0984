# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, then setup and hold repair
# ----------------------------------------------------------------------------

source flow/rlc_channel/corners.tcl
read_db build/rlc_channel/4_place.odb

file mkdir build/rlc_channel/reports

# ============================================================================
# Constraints and parasitics
# ============================================================================

source flow/rlc_channel/placement_setup.tcl

# ============================================================================
# Clock gates
# ============================================================================

# An ICGx1 drives up to 522 flops through its subtree, and the tree builder
# pads the free branch to match it. The gates go up to ICGx3 in LVT before
# the tree, since the ICG cells are closed to repair.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

detailed_placement
check_placement -verbose

# ============================================================================
# Constraints after the tree
# ============================================================================

# The port budgets count from the mean arrival at the registers, which only
# the built tree gives, so the SDC is read again before any repair.
set ::clock_tree_built 1
foreach sdc {mode_func corner_ocv drivers interface_func} {
  read_sdc constraints/rlc_channel/$sdc.sdc
}
set_propagated_clock [all_clocks]

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# Hold gets 8 ps of margin at every corner: flat timing at the top reads a
# block's hold 4 to 6 ps worse than this session does. Most fixes sit on the
# scan links, so the cap on buffers is raised above the default.
repair_timing -hold -hold_margin 8 -max_buffer_percent 15

detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

set stage 5_cts
source flow/rlc_channel/stage_report.tcl

# ============================================================================
# Save
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

source flow/rlc_channel/supply_check.tcl

write_db build/rlc_channel/5_cts.odb
