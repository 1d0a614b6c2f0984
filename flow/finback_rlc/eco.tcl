# ----------------------------------------------------------------------------
# eco.tcl
# Setup and hold repair on the routed top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $project_root/flow/finback_rlc/clock_groups.tcl
source $project_root/flow/finback_rlc/fences.tcl

set mode   $::env(ECO_MODE)
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
set name   [file rootname [file tail $target]]

read_db $source
file mkdir $build/reports

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# ============================================================================
# Routed parasitics and constraints
# ============================================================================

# The port budgets count from the mean clock arrival, which the SDC measures
# as it is read, so the parasitics come first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${name}_input.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/${name}_input.spef
}

set ::clock_tree_built 1
read_sdc $project_root/constraints/finback_rlc/${mode}_mode.sdc

if {$mode eq "shift"} {
  open_held_clock_gates
}

foreach constraint [list corners ${mode}_interface global] {
  read_sdc $project_root/constraints/finback_rlc/$constraint.sdc
}
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

puts "eco: before repair"
puts [format "Setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}] \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]]

# ============================================================================
# Request arbiter clock
# ============================================================================

# The grant registers sample the requests of all eight partitions, up to
# 400 um away, through the round-robin pick. Their clock is delayed by a
# chain of buffers while their setup slack is negative and the paths out of
# them, into the port queue and back to the partitions' ready pins, have
# more than 40 ps. On the tree's database one buffer took those paths from
# 57 to 29 ps and the grant registers from -156.8 to -132.1 ps.
if {$mode eq "func"} {
  set grant_clocks [dict create]
  set grant_data   {}
  set grant_out    {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    if {![string match u_req_arbiter/grant* $pin_name] && ![string match u_req_arbiter/last_granted* $pin_name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    dict lappend grant_clocks [get_full_name [get_nets -of_objects $pin]] $pin
    lappend grant_data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    lappend grant_out  [get_pins -of_objects $cell -filter "lib_pin_name == QN"]
  }
  proc worst_of {pins} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
  }
  set added 0
  while {$added < 8} {
    set into   [worst_of $grant_data]
    set out_of [worst_of $grant_out]
    puts [format "eco: grant registers, setup into %.1f ps, out of %.1f ps" $into $out_of]
    if {$into >= 0 || $out_of < 40} break
    dict for {net_name pins} $grant_clocks {
      set net [get_nets -of_objects [lindex $pins 0]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins \
        -buffer_name core_clock_grant_delay -net_name core_clock_grant_delayed
    }
    incr added
  }
  puts "eco: $added delay buffers on each clock net of the grant registers"
}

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

# Rebuffering builds its trees from the global routes, which a routed
# database read from disk lacks for some nets (RSZ-0074 on the first run
# on the routed top), so setup repair here only sizes, swaps threshold
# flavors and swaps pins.
# A hold buffer at an SRAM pin lands in the read-register channel beside
# it. With the fences set, the legalizer found no site for it outside them
# and stopped (DPL-0036, run T7), so the fences are lifted for the repair
# and each new cell joins the fence that it landed in.
set fences [lift_fences]
global_route -start_incremental

# Slew, capacitance and fanout first, since the routed wires of long nets
# go past what the tree stage estimated. repair_design passes over nets
# under case analysis, which left scan_en and scan_mode at up to 337 ps
# of slew on their flops at run T9's global route, so the test inputs'
# case analysis is lifted around it, as at placement.
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
unset_case_analysis $test_inputs
repair_design -slew_margin 10 -cap_margin 10
if {$mode eq "func"} {
  set_case_analysis 0 $test_inputs
} else {
  set_case_analysis 1 [get_ports {scan_mode scan_en}]
}
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_buffering -skip_gate_cloning
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
restore_fences $fences

# A locked cell that repair resized can overlap its neighbours (DPL-0033 in
# link 6, in a trial of this stage), so resized cells are unlocked and
# legalized with the new ones, and their nets are routed again below.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    dict set changed $name 1
  }
}
puts "eco: [dict size $changed] cells resized"

# The legalizer's default reach of 27 um left a long-wire repair buffer
# without a site (DPL-0036 on wire7841, in a trial of this stage on run
# T11's global route), so it gets the 60 um of the global route stage.
detailed_placement -max_displacement {60 60}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every net on a new or resized cell loses its old wire and is routed again
set added 0
set rerouted [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![dict exists $changed [$inst getName]]} {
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
# around them (DRT-1231 on the partition's ECO), so the nets of every cell
# within 2 um of a new one are routed again too.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set neighbours 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![dict exists $changed [$inst getName]]} continue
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

dict for {net_name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, [dict size $rerouted] nets rerouted"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/${name}_congestion.rpt

# ============================================================================
# Fill and routing
# ============================================================================

# Decaps carry M1 shapes that the routed wires never saw, so the gaps get
# plain fillers only, in each threshold flavor that the rows hold.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# The make variable TOP_ROUTE_END_ITER stops the router here too
set route_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}
detailed_route -output_drc $build/reports/${name}_drc.rpt -verbose 1 {*}$route_args
check_antennas -report_file $build/reports/${name}_antennas.rpt

source $project_root/flow/rlc_channel/supply_check.tcl

write_db $target
