# ----------------------------------------------------------------------------
# route.tcl
# Filler cells and detailed routing
# ----------------------------------------------------------------------------

read_db build/rlc_channel/6_1_global_route.odb

file mkdir build/rlc_channel/reports

# ============================================================================
# Filler cells
# ============================================================================

# Fillers and decaps go in ahead of detailed routing, because decaps added
# after it can break spacing to the wires. Each gap takes fillers of its
# neighbors' threshold flavor.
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

# Signals stay on M2 to M6, as in global routing; M6 keeps the third of its
# tracks that the obstructions hold for the top.
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc build/rlc_channel/reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# The kit has no antenna rules, so this only records that nothing is found
check_antennas -report_file build/rlc_channel/reports/6_route_antennas.rpt

source flow/rlc_channel/supply_check.tcl

write_db build/rlc_channel/6_route.odb
