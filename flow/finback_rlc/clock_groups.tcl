# ----------------------------------------------------------------------------
# clock_groups.tcl
# core_clk sink groups and their latencies
# ----------------------------------------------------------------------------

# The partition's own insertion, from the late clock tree path of a clock
# pin in its slow view, the larger of rise and fall. Flat timing of run X2
# put the partition's flops about 12 ps after this figure. A view written
# with ideal clocks has an early path of zero and carries no insertion in
# its arcs, so it counts as zero.
proc partition_insertion {liberty clock_pin} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock_pin\")" $text]
  set end   [string first {pin(} $text [expr {$start + 1}]]
  set block [string range $text $start $end]
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;"
    append pattern {.*?values\("([0-9.]+)"\).*?values\("([0-9.]+)"\)}
    regexp $pattern $block -> rise fall
    lappend paths [expr {max($rise, $fall)}]
  }
  lassign $paths early late
  if {$early == 0.0} {
    return 0.0
  }
  return $late
}

# Clock pins of the four groups: partition core_clk pins, SRAM clock pins,
# read registers and every other top register
proc clock_groups {} {
  set groups [dict create partition {} sram {} read {} other {}]
  foreach pin [get_pins u_channel*/core_clk] {
    dict lappend groups partition $pin
  }
  foreach pin [get_pins {u_gb_sram*/u_macro/clk u_mb_sram*/u_macro/clk}] {
    dict lappend groups sram $pin
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_channel* $name] || [string match *u_macro* $name]} continue
    if {[string match u_gb_rdreg* $name] || [string match u_mb_rdreg* $name]} {
      dict lappend groups read $pin
    } else {
      dict lappend groups other $pin
    }
  }
  return $groups
}

# Late latency at the slow corner of each group: {min mean max count}. The
# partition group is shifted by its own insertion.
proc group_latencies {groups insertion} {
  set result {}
  dict for {group pins} $groups {
    set values {}
    foreach pin $pins {
      lappend values [get_property $pin arrival_max_rise]
    }
    set shift [expr {$group eq "partition" ? $insertion : 0.0}]
    set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $shift}]
    dict set result $group [list [expr {[tcl::mathfunc::min {*}$values] + $shift}] $mean \
      [expr {[tcl::mathfunc::max {*}$values] + $shift}] [llength $values]]
  }
  return $result
}

proc report_clock_groups {groups insertion channel_insertion channel} {
  set latencies [group_latencies $groups $insertion]
  set low  1e9
  set high -1e9
  puts $channel [format "%-10s %6s %8s %8s %8s" group sinks min mean max]
  dict for {group figures} $latencies {
    lassign $figures min mean max count
    puts $channel [format "%-10s %6d %8.1f %8.1f %8.1f" $group $count $min $mean $max]
    set low  [expr {min($low, $min)}]
    set high [expr {max($high, $max)}]
  }
  puts $channel [format "partition insertion from its view %.1f ps" $insertion]
  puts $channel [format "core_clk skew over all groups %.1f ps" [expr {$high - $low}]]
  set pins [get_pins u_channel*/core_clk]
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  puts $channel [format "port to partition pins %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  foreach channel_index {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_channel$channel_index/ch_clk]
    set arrival [get_property $pin arrival_max_rise]
    puts $channel [format "ch_clk%d to partition pin %.1f ps, to its registers %.1f ps" \
      $channel_index $arrival [expr {$arrival + $channel_insertion}]]
  }
  return $latencies
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# The SRAM clock pins lead the partition flops by 50 ps and the read
# registers trail them by 10 ps, which leaves room for each group's own
# spread in the 100 ps of flat skew. Every other register is balanced to
# the partition flops. Each branch can only be delayed. The partition
# branch is never delayed, because its pins have their own limit of 270 ps
# from the port: the partition flops are the reference, taken again each
# round, since the other groups' delay buffers unload the multiplexer and
# move the partition pins earlier. When a schedule earlier than run T14
# took the latest group against its offset as the reference, one delay
# buffer on the partition branch (31.5 ps) put its pins at 294 ps (run
# T10c's global route). A group later than the reference cannot be
# brought forward by delay buffers and is reported. The delay buffers
# go in front of each group's feed buffer, beside the multiplexer. In front
# of the branch buffer (run T5), they missed the 16 reset synchronizer
# flops, which the tree builder hung on a copy of the branch buffer fed
# from the wire ahead of it. Delay buffers of an earlier schedule are taken
# out first, so a group that came out late can move forward again.
#
# The caller's update script brings the parasitics up to date once a
# round. Each round adds every group's buffers at once, as many as its last
# measured step calls for, rounded down, until it is within half a step.
# The buffers are made in the database directly, which also serves while a
# global route is open, where insert_buffer stops with EST-0104.
proc delay_pin {iterm location name} {
  set block [ord::get_db_block]
  set net   [$iterm getNet]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $delayed
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  $inst setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
  $inst setPlacementStatus PLACED
}

proc schedule_groups {groups insertion channel_insertion update} {
  set offsets [dict create partition 0.0 sram -50.0 read 10.0 other 0.0]
  set block  [ord::get_db_block]
  set delays {}
  foreach inst [$block getInsts] {
    if {[regexp {^core_clock_(partition|sram|read|other)_delay} [$inst getName]]} {
      lappend delays $inst
    }
  }
  foreach inst $delays {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  if {[llength $delays] > 0} {
    uplevel #0 $update
    puts "Delay buffers of the earlier schedule removed: [llength $delays]"
  }

  puts "Before the schedule"
  report_clock_groups $groups $insertion $channel_insertion stdout

  set latencies [group_latencies $groups $insertion]
  set reference [lindex [dict get $latencies partition] 1]
  dict for {group offset} $offsets {
    set late [expr {[lindex [dict get $latencies $group] 1] - $offset - $reference}]
    if {$late > 0.0} {
      puts [format "Group %s is %.1f ps later than its target and cannot be brought forward" $group $late]
    }
  }
  puts [format "Partition flops at %.1f ps before the schedule" $reference]

  set feeds {}
  dict for {group offset} $offsets {
    foreach inst [$block getInsts] {
      if {[string match core_clock_${group}_feed* [$inst getName]]} {
        lassign [$inst getLocation] x y
        dict set feeds $group [list [$inst findITerm A] \
          [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
      }
    }
    dict set steps $group 20.0
    dict set added $group 0
  }

  for {set round 0} {$round < 10} {incr round} {
    set changed {}
    set reference [expr {[mean_latency [dict get $groups partition]] + $insertion}]
    dict for {group offset} $offsets {
      if {$group eq "partition"} continue
      lassign [dict get $feeds $group] input location
      set shift [expr {$group eq "partition" ? $insertion : 0.0}]
      set mean  [expr {[mean_latency [dict get $groups $group]] + $shift}]
      set steps_short [expr {($reference + $offset - $mean) / [dict get $steps $group]}]
      if {$steps_short < 0.5} continue
      # The first round adds one buffer to each branch, which unloads the
      # multiplexer, so that the later rounds count against the reference
      # as it then stands. Counted in full from the first round, the groups
      # ended up to 25 ps past their targets (run T14's first schedule
      # stage), because the reference then moved 21.6 ps earlier.
      if {$round == 0} {
        set count 1
      } else {
        set count [expr {min(max(1, int($steps_short)), 40 - [dict get $added $group])}]
      }
      if {$count <= 0} continue
      for {set index 0} {$index < $count} {incr index} {
        delay_pin $input $location core_clock_${group}_delay_${round}_$index
      }
      dict set changed $group [list $mean $count $shift]
    }
    if {[dict size $changed] == 0} break
    uplevel #0 $update
    # A group's step is taken against the reference, because the first
    # delay buffer on a feed unloads the multiplexer and moves every group
    # earlier.
    set moved [expr {[mean_latency [dict get $groups partition]] + $insertion - $reference}]
    dict for {group item} $changed {
      lassign $item mean count shift
      set rise [expr {[mean_latency [dict get $groups $group]] + $shift - $mean - $moved}]
      dict set steps $group [expr {max(5.0, $rise / $count)}]
      dict incr added $group $count
    }
  }
  dict for {group offset} $offsets {
    puts [format "Branch %s: %d delay buffers, target %.1f ps" $group [dict get $added $group] \
      [expr {$reference + $offset}]]
  }

  puts "After the schedule"
  report_clock_groups $groups $insertion $channel_insertion stdout
  return $reference
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which in shift leaves every gated register unclocked. Those pins are set
# unknown, so the gates pass the clock as they do on silicon.
proc open_held_clock_gates {} {
  set held {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA || lib_pin_name == SE"] {
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held $pin
      }
    }
  }
  set_logic_dc $held
  puts "[llength $held] clock gate pins held at 1 set unknown"
}
