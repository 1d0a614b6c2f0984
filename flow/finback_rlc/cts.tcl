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

# The placement estimate gives every net, clock nets included, the
# platform's signal wire. It puts the wide trunks' delay too high, and the
# schedule stage corrects the groups on the global routes (trial X4).
source $platform/setRC.tcl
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

# Each partition ch_clk pin gets the largest buffer of its own beside it.
# The core_clk pins, 11 fF each in the routed partition's views, are driven
# by the partition branch below.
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
  drive_pin u_channel$channel/ch_clk -1.5
}

# ============================================================================
# Clock root
# ============================================================================

# The placer pulls the clock multiplexer toward its loads, down to the
# partition row, and the port then drives 120 um of wire through its
# modelled BUFx2. The multiplexer is moved under the port, so the branches
# start at the north edge, and is legalized with the tree below.
set port_box  [[$block findBTerm core_clk] getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y    [expr {[$port_box yMin] - [ord::microns_to_dbu 3.0]}]
foreach inst [$block getInsts] {
  if {[string match u_core_clk_mux/* [$inst getName]]} {
    $inst setLocation $port_x $port_y
  }
}

# The partition pins have 270 ps from the port. The multiplexer's output
# gate and the partition branch's feed, root and taps are taken in SLVT,
# which the top uses nowhere else: in LVT, run T14's global route put the
# pins at 269.4 to 278.4 ps, through the gate and three BUFx24 stages of
# about 45 ps each.
set fast_buffer BUFx24_ASAP7_75t_SL
[$block findInst u_core_clk_mux/_4_] swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
estimate_parasitics -placement

# ============================================================================
# Branches of core_clk
# ============================================================================

# Each sink group gets a branch of its own from the clock multiplexer, so
# that each can be delayed to its place in the schedule after the trunks
# are built. The tree builder would balance the partitions, the SRAM clock
# gates, the read-register clock gates and the other registers as one set
# of sinks, and gated sinks only coarsely. A feed buffer at the
# multiplexer drives each branch, and the schedule's delay buffers go in
# front of it. The multiplexer cell is too weak for the four trunks.
set root      [[[$block findInst u_core_clk_mux/_4_] findITerm Y] getNet]
set root_name [$root getName]
set branches  [dict create partition {} sram {} read {} other {}]
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set name [[$iterm getInst] getName]
  set pin  [get_pins "$name/[[$iterm getMTerm] getName]"]
  if {[string match u_channel* $name]} {
    dict lappend branches partition $pin
  } elseif {[string match *_sram*/u_clock_gate/* $name]} {
    dict lappend branches sram $pin
  } elseif {[string match *_rdreg*/u_clock_gate/* $name]} {
    dict lappend branches read $pin
  } else {
    dict lappend branches other $pin
  }
}

proc pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driven_net {pin} {
  get_full_name [get_nets -of_objects $pin]
}

proc driver_input {pin} {
  set net [get_nets -of_objects $pin]
  get_pins [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]/A
}

# ============================================================================
# Other registers: column leaves
# ============================================================================

# The other registers stand in the link boxes above each column and in the
# arbiters at the centre of the north band. Each goes to the leaf of the
# nearest link box, and the tree builder grows only the local tree below
# each leaf. The leaf stands at the centre of its registers.
set core_box [$block getCoreArea]
set link_x {}
for {set channel 0} {$channel < 8} {incr channel} {
  set box [[$block findInst u_channel$channel] getBBox]
  lappend link_x [ord::dbu_to_microns [expr {[$box xMax] + [ord::microns_to_dbu 6.0]}]]
}
# Registers below the SRAM row, such as the channel reset synchronizers
# beside the partitions, get a leaf of their own. On the column leaf, the
# local tree of column 3 spanned 120 um and its branch buffers landed in
# the rowless column gap, which legalization moved up to 48 um away
# (run T10's first tree stage, registers up to 831.6 ps).
set macro_bottom [ord::dbu_to_microns [[[$block findInst u_gb_sram0/u_macro] getBBox] yMin]]
set leaf_sinks [dict create]
foreach pin [dict get $branches other] {
  lassign [pin_xy $pin] x y
  set best 0
  for {set channel 1} {$channel < 8} {incr channel} {
    if {abs([lindex $link_x $channel] - $x) < abs([lindex $link_x $best] - $x)} {
      set best $channel
    }
  }
  if {$y < $macro_bottom} {
    set best south$best
  }
  dict lappend leaf_sinks $best $pin
}
set leaf_pins {}
set leaf_nets {}
dict for {channel pins} $leaf_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets $root_name] -load_pins $pins \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    -buffer_name core_clock_other_leaf$channel -net_name core_clock_other_leaf_net$channel
  lappend leaf_nets [driven_net [lindex $pins 0]]
  lappend leaf_pins [driver_input [lindex $pins 0]]
  puts [format "Other leaf %s: %d registers around (%.1f, %.1f) um" $channel $count \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
dict set branches other $leaf_pins

# ============================================================================
# Feeds
# ============================================================================

lassign [[$block findInst u_core_clk_mux/_4_] getLocation] root_x root_y
set root_x      [ord::dbu_to_microns $root_x]
set root_y      [ord::dbu_to_microns $root_y]
set branch_nets {}
set shift       -6.0
dict for {branch pins} $branches {
  puts "Branch $branch: [llength $pins] sinks"
  insert_buffer -buffer_cell [expr {$branch eq "partition" ? $fast_buffer : "BUFx24_ASAP7_75t_L"}] \
    -net [get_nets $root_name] -load_pins $pins \
    -location [list [expr {$root_x + $shift}] [expr {$root_y - 2.0}]] \
    -buffer_name core_clock_${branch}_feed -net_name core_clock_$branch
  dict set branch_nets $branch [driven_net [lindex $pins 0]]
  set shift [expr {$shift + 4.0}]
}

# ============================================================================
# Trunks
# ============================================================================

# Every branch runs to its sinks on an H-tree of BUFx24 built here. The
# sinks are sorted from west to east and split in halves, each tap at the
# centre of the sinks that it serves, until a tap serves two, or four on
# the partition branch. The partition
# pins lie on one line along the top of the partition row, and the SRAM
# gates, read-register gates and column leaves along the top of the SRAM
# row, so each trunk runs on one line. A stage costs about 45 ps at the
# slow corner whether its wire is 40 or 150 um long, so only wires over
# 240 um get a repeater. The partition pins have a limit of their own,
# 270 ps from the port, which run T14's first global route missed at
# 276 ps with no delay buffer on the branch, so its last taps drive four
# pins each (about 110 um either side), one stage fewer.
proc build_taps {net sinks tree_y prefix level leaf_sinks cell} {
  if {[llength $sinks] <= $leaf_sinks} {
    return
  }
  set half [expr {[llength $sinks] / 2}]
  foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set loads {}
    set sum   0.0
    foreach item $part {
      lassign $item x pin
      lappend loads $pin
      set sum [expr {$sum + $x}]
    }
    insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins $loads \
      -location [list [expr {$sum / [llength $part]}] $tree_y] \
      -buffer_name ${prefix}_tap$level -net_name ${prefix}_tapped$level
    build_taps [driven_net [lindex $loads 0]] $part $tree_y $prefix [expr {$level + 1}] $leaf_sinks $cell
  }
}

proc build_trunk {net pins tree_y prefix leaf_sinks cell} {
  set sinks {}
  set sum   0.0
  foreach pin $pins {
    set x [lindex [pin_xy $pin] 0]
    lappend sinks [list $x $pin]
    set sum [expr {$sum + $x}]
  }
  set sinks [lsort -real -index 0 $sinks]
  insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins $pins \
    -location [list [expr {$sum / [llength $sinks]}] $tree_y] \
    -buffer_name ${prefix}_tap_root -net_name ${prefix}_tapped_root
  build_taps [driven_net [lindex $pins 0]] $sinks $tree_y $prefix 1 $leaf_sinks $cell
}

proc repeat_wire {load_pin cell name} {
  set block  [ord::get_db_block]
  set iterm  [sta::sta_to_db_pin $load_pin]
  set driver [[$iterm getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count  [expr {int($length / 240.0)}]
  set load   $load_pin
  for {set step $count} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / ($count + 1)}]
    set x [ord::dbu_to_microns [expr {round($x0 + ($x1 - $x0) * $fraction)}]]
    set y [ord::dbu_to_microns [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load] -load_pins $load \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set net  [get_nets -of_objects $load]
    set load [get_pins [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]/A]
  }
  return $count
}

set partition_y [ord::dbu_to_microns [expr {[[[$block findInst u_channel0] getBBox] yMax] + \
  [ord::microns_to_dbu 2.16]}]]
set macro_y     [ord::dbu_to_microns [[[$block findInst u_gb_sram0/u_macro] getBBox] yMax]]
set trunk_y     [dict create partition $partition_y sram [expr {$macro_y + 2.0}] \
  read [expr {$macro_y + 3.0}] other [expr {$macro_y + 8.0}]]
dict for {branch pins} $branches {
  build_trunk [dict get $branch_nets $branch] $pins [dict get $trunk_y $branch] core_clock_$branch \
    [expr {$branch eq "partition" ? 4 : 2}] [expr {$branch eq "partition" ? $fast_buffer : "BUFx24_ASAP7_75t_L"}]
}

set repeaters 0
foreach inst [$block getInsts] {
  if {[regexp {^core_clock_[a-z]+_(tap|leaf)} [$inst getName]]} {
    incr repeaters [repeat_wire [get_pins [$inst getName]/A] BUFx24_ASAP7_75t_L core_clock_trunk_repeater]
  }
}
puts "Trunks: $repeaters repeaters"

# The trunk nets are routed at twice the spacing, and at three times the
# width on M6 and M7, for a lower and steadier resistance than the tree
# stage's estimate assumes. Twice the width broke the deck's M6.W.3 and
# M7.W.3 (a width may not be an even multiple of the minimum: 48 and 34
# markers on the trunk at y 188 to 208 um, run T17a); three times is an
# odd multiple, and no run has routed it yet. Wide wires on M4 and M5 left
# 153 of the detailed route's last 174 violations (Rect Only at their vias,
# run T9), which the router cannot clear, so those layers keep the default
# width.
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M6:M7 *3}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach inst [$block getInsts] {
  if {![regexp {^core_clock_([a-z]+_(feed|tap)|trunk_repeater)} [$inst getName]]} continue
  [[$inst findITerm Y] getNet] setNonDefaultRule $trunk_rule
  incr trunk_nets
}
puts "Trunk nets on the wide rule: $trunk_nets"

# Trunk placement
# The feeds, taps and leaves are legalized next to the points computed
# for them and then held there, so the tree builder grows each local tree
# from its real root and the last legalization, with the fences set, does
# not push a leaf far out of a full link box.
detailed_placement
set held 0
foreach inst [$block getInsts] {
  if {[regexp {^core_clock_([a-z]+_(feed|tap|leaf)|trunk_repeater)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "Trunk buffers held in place: $held"

# ============================================================================
# Clock tree
# ============================================================================

# Local trees are built below the column leaves and the read-register
# gates only. Insertion delays from the views are left to the schedule
# below, which takes the partition's from its slow view. Buffers every
# 100 um, in place of the characterized distance, took about 35 ps off
# the insertion.
set tree_nets $leaf_nets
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
# is a clock gate, the partition pins on one tap, or the registers on one
# clock net. The buffer stands beside the cluster: placed at the tree's
# leaf buffer, it drove the wire of up to 154 um alone, and at global route
# the SRAM gates then spread over 107 ps instead of 45 (run T4).
set groups   [clock_groups]
set clusters {}
set partition_sinks {}
foreach pin [dict get $groups partition] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  dict lappend partition_sinks [get_full_name $driver] $pin
}
dict for {driver pins} $partition_sinks {
  dict lappend clusters partition [list [get_pins $driver/A] $pins]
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
      set net [get_nets -of_objects [lindex $loads 0]]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation] x y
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

schedule_groups $groups $partition_insertion $channel_insertion {estimate_parasitics -placement}

# ============================================================================
# Shift balance
# ============================================================================

# In shift, scan_clk reaches a partition's core_clk pin through the core
# tree and its ch_clk pin through its channel multiplexer at the south
# edge, about 400 ps sooner. The partition is closed for shift with both
# pins on one arrival, so a chain of delay buffers goes in front of each
# channel multiplexer's scan input. A probe clock on scan_clk measures the
# scan paths up to the multiplexers, where the functional case analysis
# stops it. The chains carry no functional clock. After the first buffer
# the rest of a chain goes in at once, because each full parasitic
# estimate takes about 15 s.
proc mux_output {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix/* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {![string match $prefix/* [[$sink getInst] getName]]} {
          return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  error "no output found for $prefix"
}

# Nets of scan_clk from its port through port and repair buffers
proc scan_clock_nets {} {
  set block [ord::get_db_block]
  set nets  [list [[$block findBTerm scan_clk] getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc scan_input {prefix nets} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix/* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $nets [[$iterm getNet] getName]]} {
        return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  error "no scan input found for $prefix"
}

create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
estimate_parasitics -placement

set scan_nets   [scan_clock_nets]
set core_input  [scan_input u_core_clk_mux $scan_nets]
set core_output [mux_output u_core_clk_mux]
set core_scan   [get_property $core_input arrival_max_rise]
set core_root   [get_property $core_output arrival_max_rise]
for {set channel 0} {$channel < 8} {incr channel} {
  set input   [scan_input u_ch_clk_mux$channel $scan_nets]
  set output  [mux_output u_ch_clk_mux$channel]
  set core_tree    [expr {[get_property [get_pins u_channel$channel/core_clk] arrival_max_rise] - $core_root}]
  set channel_tree [expr {[get_property [get_pins u_channel$channel/ch_clk] arrival_max_rise] - \
    [get_property $output arrival_max_rise]}]
  set target [expr {$core_scan + $core_tree - $channel_tree}]
  set before [get_property $input arrival_max_rise]
  lassign [[[ord::get_db_block] findITerm [get_full_name $input]] getAvgXY] found x y
  set added 0
  set step  20.0
  set count 1
  while {$added < 40} {
    set arrival [get_property $input arrival_max_rise]
    if {$target - $arrival < $step / 2} break
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $input] -load_pins $input \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_clock_delay$channel -net_name scan_clock_delayed$channel
    }
    estimate_parasitics -placement
    set step  [expr {max(5.0, ([get_property $input arrival_max_rise] - $arrival) / $count)}]
    incr added $count
    set count [expr {max(1, min(40 - $added, int(($target - [get_property $input arrival_max_rise]) / $step)))}]
  }
  puts [format "Shift balance ch_clk%d: %d delay buffers, scan input %.1f to %.1f ps, target %.1f ps" \
    $channel $added $before [get_property $input arrival_max_rise] $target]
}
delete_clock [get_clocks scan_probe]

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

# The placement estimate reads the slew of long nets low. On the 1,340
# pins that run T17's extraction put over the 320 ps limit at SS, the
# extracted slew was 1.22 to 1.73 times the placement estimate (10th to
# 90th percentile, 1.47 median), and 952 of them were partition outputs.
# Design repair therefore aims 40% under the limit here (192 ps, about
# 320 / 1.73). On run T17's tree database that setting buffered the
# partition-driven nets too: those over 185 ps fell from 3,258 to 299, for
# 7,144 buffers (+1.2% of the top's cell area) in 15 s. The global-route
# stage repairs on its routes with the plain limit afterwards.
# The bus input buffers' nets drop from the link boxes down the rowless
# gaps to the partitions' pins. Repaired here, their buffers were
# legalized into the link boxes just above the partitions' upper edge (451
# in run T21), where the LLR buses rise and where most of its detailed
# route's violations lay. They are left to the global route stage's repair
# at the plain limit: in trial T22 this stage put 972 buffers on 750 nets
# (run T21 1,510 on 1,225), 455 fewer cells stood between y 100 and 110 um,
# and the global route stage found 8 slew misses at the plain limit.
# The pattern needs the trailing '*': insert_buffer appends a number to the
# net names.
set bus_input_nets [get_nets bus_buffer*_net*]
set_dont_touch $bus_input_nets
repair_design -slew_margin 40
unset_dont_touch $bus_input_nets
repair_timing -setup -setup_margin 10 -skip_buffer_removal

# scan_en is freed for hold repair, so the scan links between the top's
# flops are mended on the same tree that shifts them. The SRAM inputs carry
# their 50 ps hold requirement in the macros' Liberty.
#
# The chain heads are timed as in shift, where the tester drives scan_in
# at the mean clock arrival (the shift interface constraints). In func they
# are held by case analysis, so no stage repaired them, and run T17a's
# shift hold failed by up to 64.5 ps at SS from scan_in ports into
# partition 3's scan_in[7] and the read registers' scan inputs. Here they
# take a minimum delay on core_clk, which reaches the same registers through
# the same tree behind the multiplexers, 25 ps earlier than the tester's, so
# that the heads keep that margin over the estimate once routed. No maximum
# delay is set: the shift paths' setup is not repaired here.
set scan_inputs [get_ports scan_in*]
unset_case_analysis [get_ports scan_en]
unset_case_analysis $scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min -25 $scan_inputs
repair_timing -hold -hold_margin 8
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $scan_inputs

# ============================================================================
# Detailed placement
# ============================================================================

restore_fences $fences
if {[catch {detailed_placement -max_displacement {60 60}} message]} {
  write_db $build/5_cts_unplaced.odb
  error $message
}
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
