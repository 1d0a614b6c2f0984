# ----------------------------------------------------------------------------
# stage_report.tcl
# Slack, clock groups and hold buffers of a stage
# ----------------------------------------------------------------------------

# The caller sets stage and the parasitics, and sources clock_groups.tcl.
set report_dir $build/reports
file mkdir $report_dir

# ============================================================================
# Slack
# ============================================================================

set slow [sta::find_scene ss]
set wns  [expr {1e12 * [sta::worst_slack_scene $slow max]}]
set tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]
set hold {}
foreach corner {ss tt ff} {
  dict set hold $corner [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
}

report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end \
  >  $report_dir/${stage}_timing.txt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  >> $report_dir/${stage}_timing.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end \
  >> $report_dir/${stage}_timing.txt
report_checks -path_delay min -scenes ff -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  >> $report_dir/${stage}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >  $report_dir/${stage}_electrical.txt

# ============================================================================
# Cells and hold buffers
# ============================================================================

set block      [ord::get_db_block]
set cells      0
set area       0.0
set hold_cells 0
set hold_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}

# ============================================================================
# Summary
# ============================================================================

set summary [open $report_dir/${stage}_summary.txt w]
puts $summary [format "standard cells       %d, %.1f um2" $cells $area]
puts $summary [format "hold buffers         %d, %.1f um2, %.2f%% of cell area" \
  $hold_cells $hold_area [expr {100 * $hold_area / $area}]]
puts $summary [format "WNS / TNS (ss)       %.1f / %.1f ps" $wns $tns]
puts $summary [format "worst hold (ss tt ff) %.1f %.1f %.1f ps" \
  [dict get $hold ss] [dict get $hold tt] [dict get $hold ff]]
puts $summary ""
report_clock_groups [clock_groups] $partition_insertion $channel_insertion $summary
close $summary

set summary [open $report_dir/${stage}_summary.txt]
puts [read $summary]
close $summary
