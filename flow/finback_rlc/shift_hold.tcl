# ----------------------------------------------------------------------------
# shift_hold.tcl
# Shift-mode hold repair on global routes
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $project_root/flow/finback_rlc/clock_groups.tcl
source $project_root/flow/finback_rlc/fences.tcl

read_db $build/5_1_schedule.odb

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# ============================================================================
# Shift constraints
# ============================================================================

# This session reads the shift mode alone. The func stages never time the
# chain heads or the ports that the tester holds, and in shift every
# partition's ch_clk pin gets scan_clk through its own balance chain, so
# those paths only show here (run T19's global route: -108.5 ps at SS into
# partition 0's scan_in[7], -48.4 ps into its rx_data pins).
set ::clock_tree_built 1
read_sdc $project_root/constraints/finback_rlc/shift_mode.sdc

open_held_clock_gates

foreach constraint {corners shift_interface global} {
  read_sdc $project_root/constraints/finback_rlc/$constraint.sdc
}
set_propagated_clock [all_clocks]

proc report_shift_hold {label} {
  puts [format "shift hold %-7s SS %.1f ps, TT %.1f ps, FF %.1f ps" $label \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] min]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene tt] min]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]]
}

# ============================================================================
# Global routing
# ============================================================================

# On routes read back from run T19's global route database, the
# incremental router stopped with GRT-0183 (heap underflow) in two trials
# of this stage, once during repair and once at its end, so the session
# routes afresh first.
route_globally $build/reports/5_2_congestion_initial.rpt
estimate_parasitics -global_routing

# The port delays count from the register nearest the mean clock arrival
# as the SDC is read, so they are read again on the routes.
read_sdc $project_root/constraints/finback_rlc/shift_interface.sdc
report_shift_hold before
report_checks -path_delay min -scenes ss -group_path_count 30 -endpoint_path_count 1 -format end \
  > $build/reports/5_2_shift_hold_before.txt

# ============================================================================
# Repair
# ============================================================================

# The margin covers the step from the global routes' estimate to
# extraction.
set fences [lift_fences]
global_route -start_incremental
repair_timing -hold -hold_margin 15

restore_fences $fences
detailed_placement -max_displacement {60 60}
check_placement -verbose

global_route -end_incremental -congestion_report_file $build/reports/5_2_congestion.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_shift_hold after
report_checks -path_delay min -scenes ss -group_path_count 30 -endpoint_path_count 1 -format end \
  > $build/reports/5_2_shift_hold_after.txt

write_db $build/5_2_shift_hold.odb
