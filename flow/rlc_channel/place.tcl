# ----------------------------------------------------------------------------
# place.tcl
# Scan stitching, repair and legalization
# ----------------------------------------------------------------------------

source flow/rlc_channel/corners.tcl
read_db build/rlc_channel/4_1_global_place.odb

file mkdir build/rlc_channel/reports

# ============================================================================
# Constraints and parasitics
# ============================================================================

source flow/rlc_channel/placement_setup.tcl

# ============================================================================
# Scan chains
# ============================================================================

# Stitching follows the global placement, so the repair below sees the scan
# nets. It runs in a session of its own after global placement, because the
# resizer keeps pins from the timing-driven placement that the removal of
# the tie cells would leave dangling (ORD-2018 in repair_design).
source flow/rlc_channel/scan_stitch.tcl

# ============================================================================
# Repair and legalization
# ============================================================================

# Every port that switches gets a buffer next to its pin. buffer_ports skips
# the clocks and the inputs under case analysis; scan_en and scan_mode get
# theirs by hand, with the case analysis lifted for the repair, so that the
# enable of the 3,900 scan flops gets a buffer tree instead of one net.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
# The top loads most outputs with 200 to 300 um of wire up a column gap
# (36 to 50 fF and about 5 kohm extracted). Behind a BUFx2, 952 of them
# were over the 320 ps slew limit at the top's sinks on run T17's routes;
# with the partition's output tables scaled to a BUFx6f's (0.36 times the
# transition and the load slope) the same routes had 457 pins over, 83 of
# them on partition outputs (up to 429 ps); the top repairs the rest.
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_L
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

set slow [sta::find_scene ss]
set wns  [expr {1e12 * [sta::worst_slack_scene $slow max]}]
set tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]

report_checks -path_delay max -scenes ss -group_path_count 5 -format end \
  > build/rlc_channel/reports/4_place_timing.txt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 \
  >> build/rlc_channel/reports/4_place_timing.txt

set worst_paths [open build/rlc_channel/reports/4_place_worst.txt w]
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 5 -sort_by_slack] {
  puts $worst_paths [format "%-60s %-60s %8.1f" \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
close $worst_paths

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set taps  0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open build/rlc_channel/reports/4_place_summary.txt w]
puts $summary [format "cells        %d (plus %d taps)" $cells $taps]
puts $summary [format "cell area    %.1f um2" $area]
puts $summary [format "utilization  %.1f%%" [expr {100 * $area / $core_area}]]
puts $summary [format "SLVT         %d cells, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "WNS (ss)     %.1f ps" $wns]
puts $summary [format "TNS (ss)     %.1f ps" $tns]
close $summary

set summary [open build/rlc_channel/reports/4_place_summary.txt]
puts [read $summary]
close $summary

# ============================================================================
# Save
# ============================================================================

# Repair and tie buffers arrive after the grid was connected
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

source flow/rlc_channel/supply_check.tcl

write_db build/rlc_channel/4_place.odb
