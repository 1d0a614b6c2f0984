# ----------------------------------------------------------------------------
# timing.tcl
# Routed slack of one mode at every corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set mode $::env(TIMING_MODE)

read_db $build/6_final.odb
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/6_final.spef
}

set ::clock_tree_built 1
foreach constraint [list ${mode}_mode corners ${mode}_interface global] {
  read_sdc $project_root/constraints/finback_rlc/$constraint.sdc
}
set_propagated_clock [all_clocks]

# ============================================================================
# Slack by corner
# ============================================================================

set report [open $build/reports/6_final_${mode}_slack.txt w]
puts $report [format "%-6s %10s %10s %10s" corner setup_wns setup_tns hold_wns]
foreach corner {ss tt ff} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-6s %10.1f %10.1f %10.1f" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $report

report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format end \
  >  $build/reports/6_final_${mode}_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -format end \
  >> $build/reports/6_final_${mode}_paths.txt
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1 \
  >> $build/reports/6_final_${mode}_paths.txt
report_checks -path_delay min -scenes ff -fields {slew capacitance fanout} -digits 1 \
  >> $build/reports/6_final_${mode}_paths.txt

set report [open $build/reports/6_final_${mode}_slack.txt]
puts [read $report]
close $report
