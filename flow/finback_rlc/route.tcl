# ----------------------------------------------------------------------------
# route.tcl
# Filler cells and detailed routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/6_1_global_route.odb

set ::clock_tree_built 1
foreach constraint {func_mode corners func_interface global} {
  read_sdc $project_root/constraints/finback_rlc/$constraint.sdc
}
set_propagated_clock [all_clocks]

# ============================================================================
# Filler cells
# ============================================================================

# Fillers and decaps go in ahead of detailed routing, because decaps added
# after it can break spacing to the wires. Each gap takes fillers of its
# neighbors' threshold flavor. The partition trunk's buffers and the
# clock multiplexer's gate are SLVT, so SLVT fillers are listed too, or
# filler placement stops with DPL-0050.
set fillers {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Detailed routing
# ============================================================================

# The make variable TOP_ROUTE_END_ITER can stop the router after that many
# iterations. The violations left then stay: this router does not continue
# from a database read from disk (run T17's routed ECO trials).
set route_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
  puts "route: stopping after $::env(ROUTE_END_ITER) iterations"
}
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_args

# The kit has no antenna rules, so this only records that nothing is found
check_antennas -report_file $build/reports/6_route_antennas.rpt

source $project_root/flow/rlc_channel/supply_check.tcl

write_db $build/6_route.odb
