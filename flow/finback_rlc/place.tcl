# ----------------------------------------------------------------------------
# place.tcl
# Timing-driven placement, scan stitching and repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build/3_pdn.odb
foreach constraint {func_mode corners func_interface global} {
  read_sdc $project_root/constraints/finback_rlc/$constraint.sdc
}
file mkdir $build/reports

# ============================================================================
# Parasitics and cell choice
# ============================================================================

source $platform/setRC.tcl

# The top needs no SLVT. Scan flops and clock gates come from the netlist
# and are never inserted or resized by repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# ============================================================================
# Global placement
# ============================================================================

# Nets with a pin in a fence are held back from the rebuffering inside
# timing-driven placement. It finds no legal buffer site beside a fenced
# pin and stops with RSZ-2008. repair_design buffers these nets below.
set block  [ord::get_db_block]
set fenced {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set fenced [$net getName] $net
        $net setDoNotTouch 1
      }
    }
  }
}
puts "Nets with a pin in a fence: [dict size $fenced]"

# Routability-driven: the partitions' LLR buses come up the column gaps
# and end on the link cells at each gap's mouth, with the chain's upstream
# and downstream bits on the same cells. Placed for wire length alone, the
# boxes without a register stage (about 10% full) gathered their cells
# right over the gap: 500 to 740 signal pins in a 5 um by 5 um bin there
# (run T16, whose 12-row cut over each mouth packed them just above it),
# and 12,761 of run T16's 14,069 detailed-route violations after 5
# iterations lay in those bins. With the placer's congestion estimate the
# mouths fall below 450 pins a bin (placement probe, 483 at most, in the
# register-stage boxes). Per-cell padding is not seen by global placement
# and crashed the legalizer in the fences; a partial blockage over the
# boxes made global placement diverge (GPL-0304).
global_placement -timing_driven -routability_driven -density 0.60

dict for {name net} $fenced {
  $net setDoNotTouch 0
}

# ============================================================================
# Scan chains
# ============================================================================

source $project_root/flow/finback_rlc/scan_stitch.tcl

# ============================================================================
# Repair
# ============================================================================

source $project_root/flow/finback_rlc/fences.tcl
set fences [lift_fences]

repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports passes over the inputs under case analysis, and repair_design
# over their nets, so scan_en would stay one net on every scan flop. Each
# test input gets its own port buffer, and the case analysis is lifted
# while repair_design builds the trees behind them.
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
foreach port $test_inputs {
  set net  [[$block findBTerm [get_full_name $port]] getNet]
  set name [regsub {\[(\d+)\]} [get_full_name $port] {_\1}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}
unset_case_analysis $test_inputs

repair_design

set_case_analysis 0 $test_inputs

# Buffer removal would take out the partitions' bus buffers
repair_timing -setup -skip_buffer_removal

# Data nets over 64 sinks
set clock_nets {}
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
  lappend clock_nets [get_full_name $net]
}
set high_fanout 0
foreach net [$block getNets] {
  set sinks [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
  if {[$net getSigType] ne "SIGNAL" || $sinks <= 64 || [$net getName] in $clock_nets} continue
  puts "Net over 64 sinks: [$net getName] $sinks"
  incr high_fanout
}
puts "Data nets over 64 sinks: $high_fanout"

# ============================================================================
# Detailed placement
# ============================================================================

restore_fences $fences

# Buffers that global placement left over a partition lie up to 48 um from
# the nearest row, beyond the legalizer's default reach.
detailed_placement -max_displacement {60 60}
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

# Setup is worst at the slow corner and hold at the fast one
report_worst_slack -max -digits 1 >  $build/reports/4_place_summary.txt
report_tns -max -digits 1         >> $build/reports/4_place_summary.txt
report_worst_slack -min -digits 1 >> $build/reports/4_place_summary.txt
report_checks -path_delay max -scenes ss -path_group core_clk -group_path_count 50 -endpoint_path_count 1 \
  -format end > $build/reports/4_place_endpoints.txt
report_checks -path_delay max -scenes ss -path_group core_clk -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $build/reports/4_place_paths.txt
report_design_area

# Instance counts
set counts [dict create cells 0 taps 0 slvt 0 flops 0 area 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    dict incr counts slvt
  }
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    dict incr counts flops
  }
  dict set counts area [expr {[dict get $counts area] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $build/reports/4_place_summary.txt a]
puts $summary [format "standard cells %d, tap cells %d, flip-flops %d, SLVT %d, cell area %.1f um2" \
  [dict get $counts cells] [dict get $counts taps] [dict get $counts flops] [dict get $counts slvt] [dict get $counts area]]
close $summary

write_db $build/4_place.odb

# ============================================================================
# Layout picture
# ============================================================================

# Cells are drawn only at 0.15 um a pixel or finer. Supply nets are hidden
# so the fences and cells stay visible.
save_image -resolution 0.15 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/4_place.png
