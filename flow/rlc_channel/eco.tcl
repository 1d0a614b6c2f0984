# ----------------------------------------------------------------------------
# eco.tcl
# Shift-mode hold repair on the routed partition
# ----------------------------------------------------------------------------

# In shift one scan_clk reaches both trees, so the ch_clk to core_clk
# synchronizer first stages see a same-clock hold check that the functional
# repair never met: the core_clk tree is 140 ps longer than the ch_clk one.
# Those endpoints get hold buffers here, on the routed database, with the
# routed parasitics.
set ::clock_tree_built 1
source flow/rlc_channel/corners.tcl
read_db build/rlc_channel/6_route.odb

file mkdir build/rlc_channel/reports

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ============================================================================
# Shift constraints and routed parasitics
# ============================================================================

# The port budgets count from the mean clock arrival, which the SDC measures
# as it is read, so the parasitics come first.
foreach corner {ss tt ff} {
  read_spef -corner $corner build/rlc_channel/6_route.spef
}
read_sdc constraints/rlc_channel/mode_shift.sdc

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which in shift leaves every gated register unclocked and out of the mean.
# Those pins are set unknown, so the gates pass the clock as they do on
# silicon.
set held {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA || lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
}
set_logic_dc $held
puts "eco: [llength $held] clock gate pins held at 1 set unknown"

foreach sdc {corner_ocv drivers interface_shift} {
  read_sdc constraints/rlc_channel/$sdc.sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

report_worst_slack -min -digits 1
set violators [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]
set endpoints [open build/rlc_channel/reports/7_eco_endpoints.txt w]
foreach path $violators {
  puts $endpoints [format "%-80s %8.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $endpoints
puts "eco: [llength $violators] shift hold endpoints below zero"

# ============================================================================
# Repair
# ============================================================================

# The old cells are locked, so that only the new buffers move in
# legalization and no routed pin shifts under its wire.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin 8 -max_buffer_percent 15

# repair_timing can stop short of an endpoint (RSZ-0064: run W11 left the
# stray toggle's synchronizer first stage at -7.6 ps, -11.0 ps at sign-off).
# Each endpoint still under the margin gets a buffer at its pin, for at most
# three rounds.
for {set round 0} {$round < 3} {incr round} {
  set short [find_timing_paths -path_delay min -slack_max 8 -group_path_count 100 -endpoint_path_count 1]
  if {[llength $short] == 0} {
    break
  }
  set index 0
  foreach path $short {
    set pin  [get_property $path endpoint]
    set name eco_hold_${round}_$index
    if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
                  -buffer_name $name -net_name ${name}_net} message]} {
      puts "eco: no buffer at [get_full_name $pin]: $message"
    }
    incr index
  }
  puts "eco: round $round buffered [llength $short] endpoints under 8 ps"
}
report_worst_slack -min -digits 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every net on a new cell loses its old wire and is routed again
set added 0
set rerouted [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
# Pins beside a new cell can lose every access point to the old wires
# around them (DRT-1231 stopped the first routing of this stage), so the
# nets of every cell within 2 um of a new one are routed again too.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set neighbours 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_min x_max other
    if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} continue
    incr neighbours
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set rerouted [$net getName] $net
      }
    }
  }
}
puts "eco: $neighbours cells beside the new ones"

dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, [dict size $rerouted] nets rerouted"

# With the new buffers a few global-route tiles end over capacity. Detailed
# routing is left to clear them, and the sign-off routing check counts any
# marker that it leaves.
global_route -end_incremental -allow_congestion \
  -congestion_report_file build/rlc_channel/reports/7_eco_congestion.rpt

# Released around the new cells alone, the wires kept beside them left
# scan-flop pins without an access point (DRT-1231, trial W9), and each
# retry spread the damage. Every signal net therefore loses its wire and
# is routed again along its kept guide.
set released 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr released
  }
}
puts "eco: $released signal wires released for routing along their guides"

# ============================================================================
# Fill and routing
# ============================================================================

# Decaps carry M1 shapes that the routed wires never saw, so the gaps get
# plain fillers only.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

detailed_route -output_drc build/rlc_channel/reports/7_eco_drc.rpt -verbose 1
check_antennas -report_file build/rlc_channel/reports/7_eco_antennas.rpt

source flow/rlc_channel/supply_check.tcl

write_db build/rlc_channel/7_eco.odb
