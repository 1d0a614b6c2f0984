# ----------------------------------------------------------------------------
# schedule.tcl
# Clock schedule set again on global routes
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $project_root/flow/finback_rlc/clock_groups.tcl

read_db $build/5_cts.odb

set ::clock_tree_built 1
foreach constraint {func_mode corners func_interface global} {
  read_sdc $project_root/constraints/finback_rlc/$constraint.sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set partition_insertion [partition_insertion $views/rlc_channel_ss.lib core_clk]
set channel_insertion   [partition_insertion $views/rlc_channel_ss.lib ch_clk]

# ============================================================================
# Global routing
# ============================================================================

route_globally $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# ============================================================================
# Schedule
# ============================================================================

# The tree stage estimates every wire at one width, while the trunks run
# at twice the width, so the groups come out of the global route apart
# from the tree stage's schedule (trial X4: the partition pins 110 ps
# earlier). The delay buffers at the feeds are set again on the routes.
# Each round edits the database with the incremental router open, which
# routes the changed nets before the next estimate. Repair in the same
# session then stops with EST-0104 on the edited nets, so the database is
# written here and the global route stage starts afresh from it.
proc route_update {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
schedule_groups [clock_groups] $partition_insertion $channel_insertion route_update
global_route -end_incremental

write_db $build/5_1_schedule.odb
