# ----------------------------------------------------------------------------
# cts.tcl
# Scheduled core_clk tree, then setup and hold repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $project_root/flow/finback_rlc/clock_groups.tcl
source $project_root/flow/finback_rlc/fences.tcl

read_db $build/4_place.odb
foreach constraint {func_mode corners func_interface global} {
  read_sdc $project_root/constraints/finback_rlc/$constraint.sdc
}

# ============================================================================
# Parasitics and cell choice
# ============================================================================

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

set partition_insertion [partition_insertion $views/rlc_channel_ss.lib core_clk]
set channel_insertion   [partition_insertion $views/rlc_channel_ss.lib ch_clk]
puts [format "Partition insertion: core_clk %.1f ps, ch_clk %.1f ps" $partition_insertion $channel_insertion]

set block  [ord::get_db_block]
set fences [lift_fences]

# ============================================================================
# Clock gates and partition clock pins
# ============================================================================

# The gates drive an SRAM clock pin or a read-register subtree. They come
# as ICGx1 from synthesis and are closed to repair, so they are sized here.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

# A partition clock pin loads up to 170 fF, so each gets the largest
# buffer of its own beside it. The tree builder then balances the drivers.
proc drive_pin {pin_name offset} {
  set pin   [get_pins $pin_name]
  set iterm [[ord::get_db_block] findITerm $pin_name]
  set box   [$iterm getBBox]
  set x     [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name  [string map {/ _} $pin_name]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x [expr {$y + $offset}]] -buffer_name ${name}_driver -net_name ${name}_driven
}
for {set channel 0} {$channel < 8} {incr channel} {
  drive_pin u_channel$channel/core_clk 1.0
  drive_pin u_channel$channel/ch_clk -1.5
}

# ============================================================================
# Branches of core_clk
# ============================================================================

# The tree builder would balance the partitions, the SRAM clock gates, the
# read-register clock gates and the other registers as one set of sinks,
# and gated sinks only coarsely. Each group gets a branch of its own from
# the clock multiplexer, so that each can be delayed to its place in the
# schedule after the tree is built.
set root      [[[$block findInst u_core_clk_mux/_4_] findITerm Y] getNet]
set root_name [$root getName]
set branches  [dict create partition {} sram {} read {} other {}]
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set name [[$iterm getInst] getName]
  set pin  [get_pins "$name/[[$iterm getMTerm] getName]"]
  if {[string match *core_clk_driver* $name]} {
    dict lappend branches partition $pin
  } elseif {[string match *_sram*/u_clock_gate/* $name]} {
    dict lappend branches sram $pin
  } elseif {[string match *_rdreg*/u_clock_gate/* $name]} {
    dict lappend branches read $pin
  } else {
    dict lappend branches other $pin
  }
}

# Each branch has a branch buffer, which the tree builder moves to the
# root of its tree, and a feed buffer at the multiplexer, which drives the
# wire out to it. The multiplexer cell is too weak for that wire. Both are
# of a cell outside the tree's list, because the tree builder skips a net
# that one of its own buffers drives. They stand a few microns apart,
# because it merges sinks that share a location.
lassign [[$block findInst u_core_clk_mux/_4_] getLocation] root_x root_y
set root_x      [ord::dbu_to_microns $root_x]
set root_y      [ord::dbu_to_microns $root_y]
set branch_nets {}
set branch_pins {}
set shift       -6.0
dict for {branch pins} $branches {
  puts "Branch $branch: [llength $pins] sinks"
  set location [list [expr {$root_x + $shift}] [expr {$root_y - 2.0}]]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets $root_name] -load_pins $pins \
    -location $location -buffer_name core_clock_${branch}_buffer -net_name core_clock_$branch
  set branch_net [get_nets -of_objects [lindex $pins 0]]
  set driver     [get_cells -of_objects [get_pins -of_objects $branch_net -filter "direction == output"]]
  set input      [get_pins [get_full_name $driver]/A]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets $root_name] -load_pins $input \
    -location $location -buffer_name core_clock_${branch}_feed -net_name core_clock_${branch}_fed
  dict set branch_nets $branch [get_full_name $branch_net]
  dict set branch_pins $branch $input
  set shift [expr {$shift + 4.0}]
}

# ============================================================================
# Clock tree
# ============================================================================

# Trees are built on the branch nets and the read-register gated nets
# only, so the multiplexer keeps driving the feed buffers directly.
# Insertion delays from the views are left to the schedule below, which
# takes the partition's from its slow view. Buffers every 100 um, in place
# of the characterized distance, took about 35 ps off the insertion.
set tree_nets [dict values $branch_nets]
foreach pin [dict get $branches read] {
  set gate [get_cells -of_objects $pin]
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -distance_between_buffers 100 -sink_clustering_enable -repair_clock_nets -no_insertion_delay

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Balance within groups
# ============================================================================

# The trees leave the ends of the die up to 100 ps behind its centre. Every
# cluster that is more than half a buffer's delay ahead of its group's
# latest is delayed by a buffer in front of it, round by round. A cluster
# is a clock gate, a partition clock driver, or the registers on one clock
# net.
proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

set groups   [clock_groups]
set clusters {}
foreach pin [dict get $groups partition] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  dict lappend clusters partition [list [get_pins [get_full_name $driver]/A] [list $pin]]
}
foreach pin [dict get $groups sram] {
  regexp {^(u_[gm]b_sram[0-9]+)/} [get_full_name $pin] -> macro
  dict lappend clusters sram [list [get_pins $macro/u_clock_gate/u_icg/CLK] [list $pin]]
}
set read_sinks {}
foreach pin [dict get $groups read] {
  regexp {^(u_[gm]b_rdreg[0-9]+)/} [get_full_name $pin] -> bank
  dict lappend read_sinks $bank $pin
}
dict for {bank pins} $read_sinks {
  dict lappend clusters read [list [get_pins $bank/u_clock_gate/u_icg/CLK] $pins]
}
set leaf_sinks {}
foreach pin [dict get $groups other] {
  dict lappend leaf_sinks [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pins} $leaf_sinks {
  dict lappend clusters other [list $pins $pins]
}

set pad_cell [dict create partition BUFx12_ASAP7_75t_L sram BUFx4_ASAP7_75t_L read BUFx4_ASAP7_75t_L \
  other BUFx12_ASAP7_75t_L]
dict for {group members} $clusters {
  set latest -1e9
  foreach pin [dict get $groups $group] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set added  0
  set step   20.0
  for {set round 0} {$round < 12} {incr round} {
    set padded {}
    foreach cluster $members {
      lassign $cluster loads sinks
      set mean [mean_latency $sinks]
      if {$latest - $mean <= $step / 2} continue
      set net    [get_nets -of_objects [lindex $loads 0]]
      set driver [[[ord::get_db_block] findNet [get_full_name $net]] getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      insert_buffer -buffer_cell [dict get $pad_cell $group] -net $net -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name core_clock_${group}_balance -net_name core_clock_${group}_balanced
      lappend padded [list $sinks $mean]
    }
    if {[llength $padded] == 0} break
    incr added [llength $padded]
    estimate_parasitics -placement
    set rise 0.0
    foreach item $padded {
      lassign $item sinks mean
      set rise [expr {$rise + [mean_latency $sinks] - $mean}]
    }
    set step [expr {max(5.0, $rise / [llength $padded])}]
  }
  puts [format "Group %s: %d balance buffers toward %.1f ps, %.1f ps a buffer" $group $added $latest $step]
}

# ============================================================================
# Schedule
# ============================================================================

# The SRAM clock pins lead the partition flops by 50 ps and the read
# registers trail them by 6 ps, which leaves room for each group's own
# spread in the 100 ps of flat skew. Every other register is balanced to
# the partition flops. Each branch can only be delayed, so the latest group
# sets the partition flops' arrival.
set latencies [group_latencies $groups $partition_insertion]
set offsets   [dict create partition 0.0 sram -50.0 read 6.0 other 0.0]
puts "Before the schedule"
report_clock_groups $groups $partition_insertion $channel_insertion stdout

set reference 0.0
dict for {group offset} $offsets {
  set reference [expr {max($reference, [lindex [dict get $latencies $group] 1] - $offset)}]
}
puts [format "Partition flops scheduled at %.1f ps" $reference]

# A chain of delay buffers goes in front of each branch buffer, beside it,
# so the feed buffer still drives the long wire and the branch buffer the
# tree. A buffer is added while the group is more than half a step early.
set delay_cell BUFx2_ASAP7_75t_L
dict for {group offset} $offsets {
  set target [expr {$reference + $offset}]
  set added  0
  set step   20.0
  set input  [dict get $branch_pins $group]
  set branch [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $input]]]
  lassign [$branch getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set shift  [expr {$group eq "partition" ? $partition_insertion : 0.0}]
  set sinks  [dict get $groups $group]
  while {$added < 40} {
    set mean [expr {[mean_latency $sinks] + $shift}]
    if {$target - $mean < $step / 2} break
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $input] -load_pins $input \
      -location $location -buffer_name core_clock_${group}_delay -net_name core_clock_${group}_delayed
    estimate_parasitics -placement
    set step [expr {max(5.0, [mean_latency $sinks] + $shift - $mean)}]
    incr added
  }
  puts [format "Branch %s: %d delay buffers, target %.1f ps" $group $added $target]
}

puts "After the schedule"
report_clock_groups $groups $partition_insertion $channel_insertion stdout

# ============================================================================
# Constraints after the tree
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# only the built tree gives, so the SDC is read again before any repair.
set ::clock_tree_built 1
foreach constraint {func_mode corners func_interface global} {
  read_sdc $project_root/constraints/finback_rlc/$constraint.sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin 10

# scan_en is freed for hold repair, so the scan links between the top's
# flops are mended on the same tree that shifts them. The SRAM inputs carry
# their 50 ps hold requirement in the macros' Liberty.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Detailed placement
# ============================================================================

restore_fences $fences
detailed_placement -max_displacement {60 60}
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set stage 5_cts
source $project_root/flow/finback_rlc/stage_report.tcl
report_clock_skew -setup -scenes ss >  $build/reports/5_cts_skew.txt
report_clock_skew -hold  -scenes ff >> $build/reports/5_cts_skew.txt

write_db $build/5_cts.odb
