# ----------------------------------------------------------------------------
# stage_report.tcl
# Clock, slack and hold-buffer figures of a stage
# ----------------------------------------------------------------------------

# The caller sets stage and the parasitics.
set report_dir build/rlc_channel/reports

# ============================================================================
# Clocks
# ============================================================================

report_clock_latency -scenes ss > $report_dir/${stage}_clocks.txt
report_clock_skew -setup -scenes ss >> $report_dir/${stage}_clocks.txt
report_clock_skew -hold -scenes ff >> $report_dir/${stage}_clocks.txt

# Sign-off limits the clock-pin slew at the typical corner only.
set typical    [list [sta::find_scene tt]]
set clock_slew 0.0
set slow_pin   ""
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set slew [string trim [$vertex slew_scenes_string $edge $typical max 0 2]]
    if {$slew > $clock_slew} {
      set clock_slew $slew
      set slow_pin   [get_full_name $pin]
    }
  }
}

# ============================================================================
# Slack
# ============================================================================

set slow [sta::find_scene ss]
set fast [sta::find_scene ff]
set wns  [expr {1e12 * [sta::worst_slack_scene $slow max]}]
set tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]
set whs  [expr {1e12 * [sta::worst_slack_scene $fast min]}]
set whs_ss [expr {1e12 * [sta::worst_slack_scene $slow min]}]

report_checks -path_delay max -scenes ss -group_path_count 5 -format end \
  > $report_dir/${stage}_timing.txt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 \
  >> $report_dir/${stage}_timing.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end \
  >> $report_dir/${stage}_timing.txt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 \
  >> $report_dir/${stage}_timing.txt

# ============================================================================
# Cells and hold buffers
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set area  0.0
set hold_cells 0
set hold_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }

  # Fillers and decaps come after routing and count as no logic
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# ============================================================================
# Summary
# ============================================================================

set summary [open $report_dir/${stage}_summary.txt w]
puts $summary [format "cells             %d" $cells]
puts $summary [format "cell area         %.1f um2" $area]
puts $summary [format "utilization       %.1f%%" [expr {100 * $area / $core_area}]]
puts $summary [format "hold buffers      %d, %.1f um2, %.2f%% of cell area" \
  $hold_cells $hold_area [expr {100 * $hold_area / $area}]]
puts $summary [format "WNS / TNS (ss)    %.1f / %.1f ps" $wns $tns]
puts $summary [format "worst hold (ff)   %.1f ps" $whs]
puts $summary [format "worst hold (ss)   %.1f ps" $whs_ss]
puts $summary [format "clock slew (tt)   %.1f ps at %s" $clock_slew $slow_pin]
close $summary

set summary [open $report_dir/${stage}_summary.txt]
puts [read $summary]
close $summary

set clocks [open $report_dir/${stage}_clocks.txt]
puts [read $clocks]
close $clocks
