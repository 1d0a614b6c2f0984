# ----------------------------------------------------------------------------
# final.tcl
# Extraction, routed timing and hand-off files
# ----------------------------------------------------------------------------

# The routed database is extracted twice: once for the shift-mode ECO, and
# once after it for the hand-off files.
set database $::env(FINAL_SOURCE)
set stage  $::env(FINAL_STAGE)

set ::clock_tree_built 1
source flow/rlc_channel/corners.tcl
read_db $database

file mkdir build/rlc_channel/reports

source flow/rlc_channel/placement_setup.tcl
set_propagated_clock [all_clocks]

# ============================================================================
# Hand-off files
# ============================================================================

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
if {$stage eq "6_final"} {
  write_db build/rlc_channel/6_final.odb
  write_verilog build/rlc_channel/6_final.v
  write_verilog -include_pwr_gnd build/rlc_channel/6_final_power.v

  # The GDS merge reads the DEF from the flow's results folder, so that the
  # cell LEFs resolve from there.
  set results $::env(CHANNEL_RESULTS)
  file mkdir $results
  write_def $results/6_final.def
}

# ============================================================================
# Extraction
# ============================================================================

# The kit has one set of extraction rules. Each corner still reads the SPEF
# on its own, or the fast corner keeps estimated parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/rlc_channel/$stage.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner build/rlc_channel/$stage.spef
}

# ============================================================================
# Reports
# ============================================================================

source flow/rlc_channel/stage_report.tcl

report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > build/rlc_channel/reports/${stage}_electrical.txt

