# ----------------------------------------------------------------------------
# global_route.tcl
# Global routing and repair on routed parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $project_root/flow/finback_rlc/clock_groups.tcl
source $project_root/flow/finback_rlc/fences.tcl

read_db $build/5_2_shift_hold.odb

# The SDC is read with the tree built, so the port budgets follow the mean
# clock arrival from the start.
set ::clock_tree_built 1
foreach constraint {func_mode corners func_interface global} {
  read_sdc $project_root/constraints/finback_rlc/$constraint.sdc
}
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

set partition_insertion [partition_insertion $views/rlc_channel_ss.lib core_clk]
set channel_insertion   [partition_insertion $views/rlc_channel_ss.lib ch_clk]

# ============================================================================
# SRAM clock branch
# ============================================================================

# Routed and extracted, run T17 put the SRAM clock pins at 398.4 to
# 413.8 ps and the read registers at up to 514.7 ps, 116.3 ps of core_clk
# skew against the 100 ps allowed. The SRAM pins were 60 ps ahead of the
# partition flops, 10 more than the schedule's 50, and their FF hold slack
# was at least 31.1 ps. One more delay buffer in front of the SRAM feed
# (about 20 ps, as each of the branch's two others) moves them later and
# leaves about 11 ps of that hold slack.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match core_clock_sram_feed* [$inst getName]]} {
    lassign [$inst getLocation] x y
    delay_pin [$inst findITerm A] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      core_clock_sram_delay_extra
    puts "SRAM clock branch: delay buffer added in front of [$inst getName]"
  }
}

# ============================================================================
# Global routing
# ============================================================================

route_globally $build/reports/6_1_congestion.rpt

estimate_parasitics -global_routing
proc report_slack {} {
  puts [format "Setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]]
}
report_slack

# ============================================================================
# Constraints on global-route parasitics
# ============================================================================

# Each port budget counts from the register nearest the mean clock arrival
# as the SDC is read. Read before routing, it picked u_req_slice7 (run T6),
# whose clock the global route put 70 ps after the mean, and the worst path
# ran from the llr_tready port. The SDC is read again on the routes.
foreach constraint {func_mode corners func_interface global} {
  read_sdc $project_root/constraints/finback_rlc/$constraint.sdc
}
set_propagated_clock [all_clocks]
report_slack

# ============================================================================
# Repair
# ============================================================================

set fences [lift_fences]
global_route -start_incremental

# The test inputs' case analysis is lifted, since repair_design passes
# over nets under it (scan_en at 337 ps of slew, run T9)
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
unset_case_analysis $test_inputs
repair_design
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin 10 -skip_buffer_removal

# Hold is repaired after the tree and again on the routed database, not
# here. Each hold buffer makes the router update the routes of its nets
# before the next timing query, and on this die that took the first pass
# of hold repair past an hour in runs T4 and T5 (1,988 to 3,942 failing
# endpoints, mostly below 10 ps). The routed ECO stage repairs hold on
# extracted parasitics instead.

restore_fences $fences
detailed_placement -max_displacement {60 60}
check_placement -verbose

global_route -end_incremental -congestion_report_file $build/reports/6_1_congestion_repair.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
set stage 6_1_global_route
source $project_root/flow/finback_rlc/stage_report.tcl

write_db $build/6_1_global_route.odb
