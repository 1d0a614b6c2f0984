# ----------------------------------------------------------------------------
# route.tcl
# Detailed routing, antenna repair and filler cells
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/6_1_global_route.odb

set ::clock_tree_built 1
foreach constraint {func_mode corners func_interface global} {
  read_sdc $project_root/constraints/finback_rlc/$constraint.sdc
}
set_propagated_clock [all_clocks]

# ============================================================================
# Detailed routing
# ============================================================================

set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1]

detailed_route {*}$route_args

# Up to two rounds of antenna repair, each followed by routing the changed
# nets again
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/6_route_antennas.rpt

# ============================================================================
# Filler cells
# ============================================================================

filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R
  DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

source $project_root/flow/rlc_channel/supply_check.tcl

write_db $build/6_route.odb
