# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of top and partitions, one mode and corner
# ----------------------------------------------------------------------------

set mode              $::env(FLAT_MODE)
set corner            $::env(FLAT_CORNER)
set top_netlist       $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef          $::env(FLAT_TOP_SPEF)
set output            $::env(FLAT_OUTPUT)
set path_count        20
set channels          {0 1 2 3 4 5 6 7}

file mkdir $output
set figures [open $output/figures.txt w]
proc figure {name value} {
  global figures
  puts $figures [format "%-32s %s" $name $value]
  flush $figures
}

set start [clock seconds]
proc progress {step} {
  global start
  puts [format "flat_timing: %-28s %5d s" $step [expr {[clock seconds] - $start}]]
}

# Stops the session with the reason in the figures, which the driver reads
# as a failure.
proc stop {reason} {
  puts "FAIL  $reason"
  figure error $reason
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

# One SPEF for every partition copy, unless FLAT_INSTANCE_SPEFS names its own
# file for a copy as u_channelN=PATH.
set partition_spefs {}
foreach channel $channels {
  dict set partition_spefs u_channel$channel $::env(FLAT_PARTITION_SPEF)
}
if {[info exists ::env(FLAT_INSTANCE_SPEFS)]} {
  foreach entry $::env(FLAT_INSTANCE_SPEFS) {
    lassign [split $entry =] instance path
    dict set partition_spefs $instance $path
  }
}

set sdc_dir constraints/finback_rlc
set sdc_files [list $sdc_dir/${mode}_mode.sdc $sdc_dir/corners.sdc $sdc_dir/${mode}_interface.sdc $sdc_dir/global.sdc \
                    $sdc_dir/flat_exceptions.sdc]

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process     [string toupper $corner]
set libraries   {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz \
                     INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     OA_${vt}_${process}_nldm_211120.lib.gz \
                     SEQ_${vt}_${process}_nldm_220123.lib \
                     SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    lappend libraries $library_dir/asap7sc7p5t_$name
  }
}
# The fakeram views exist only at the typical corner and serve all three.
# corners.sdc puts a 10% derate on them, so their figures are estimates.
lappend libraries $library_dir/fakeram7_256x256.lib $library_dir/fakeram_256x128.lib

foreach path [concat $libraries [list $top_netlist $partition_netlist $top_spef] [dict values $partition_spefs] $sdc_files] {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "input missing or empty: $path"
  }
}

# ============================================================================
# Libraries and netlists
# ============================================================================

foreach library $libraries {
  read_liberty $library
}

read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design finback_rlc]} {
  stop "finback_rlc does not link"
}

foreach channel $channels {
  set partition [get_cells -quiet u_channel$channel]
  if {[llength $partition] != 1 || [get_property $partition ref_name] ne "rlc_channel"} {
    stop "u_channel$channel is not an instance of rlc_channel"
  }
  if {[llength [get_cells -quiet u_channel$channel/*]] == 0} {
    stop "u_channel$channel has no cells: the partition netlist did not bind"
  }
}

# Only physical cells may lack a timing view
set unbound {}
set bound   {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![dict exists $bound $master]} {
    dict set bound $master [expr {[get_property $cell is_hierarchical] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] ||
                                  [llength [get_lib_cells -quiet */$master]] > 0}]
  }
  if {![dict get $bound $master]} {
    lappend unbound "[get_full_name $cell] ($master)"
  }
}
if {[llength $unbound] > 0} {
  stop "[llength $unbound] cells without a timing view: [lrange $unbound 0 4]"
}

# ============================================================================
# Parasitics
# ============================================================================

progress "netlists linked"
read_spef $top_spef
dict for {instance path} $partition_spefs {
  read_spef -path $instance $path
}

# A driver whose output has no load, such as a clock tree's dummy load, has
# no net to extract and is left out of the count.
report_parasitic_annotation -report_unannotated > $output/annotation.txt
set annotation [open $output/annotation.txt]
set unannotated {}
set loadless 0
set counted 0
while {[gets $annotation line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    incr counted
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  # A flattened top keeps '/' inside escaped instance names
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet "[string map {/ \\/} [file dirname $name]]/[file tail $name]"]
  }
  if {[llength $pin] == 0} {
    stop "annotation report names no pin or port: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL" || [llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr loadless
  } else {
    lappend unannotated $name
  }
}
close $annotation
if {$counted != 2} {
  stop "annotation report not read: $output/annotation.txt"
}
set partition_unannotated [llength [lsearch -all -inline -glob $unannotated u_channel*]]
figure unannotated_top       [expr {[llength $unannotated] - $partition_unannotated}]
figure unannotated_partition $partition_unannotated
figure loadless_drivers      $loadless

progress "parasitics read"

# ============================================================================
# Constraints
# ============================================================================

# The SDC places port delays at the mean clock arrival of the built trees
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
  if {[string match *_mode.sdc $sdc]} {
    # OpenSTA passes no rising edge through a clock gate whose ENA or SE is
    # held at 1, which leaves its registers unclocked (in shift every gate).
    # Such pins are set unknown, so the same CLK to GCLK arcs are timed. The
    # gate's enable check then stays in, which is pessimistic only.
    set held {}
    foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
      foreach pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA || lib_pin_name == SE"] {
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
          lappend held $pin
        }
      }
    }
    if {[llength $held] > 0} {
      set_logic_dc $held
    }
    figure clock_gate_pins_opened [llength $held]
  }
}
set_propagated_clock [all_clocks]
progress "constraints read"

# ============================================================================
# Setup and hold
# ============================================================================

set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_cmd min]}]
figure setup_wns_ps      [format %.2f $setup_wns]
figure setup_tns_ps      [format %.2f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
figure setup_violations  [sta::endpoint_violation_count max]
figure hold_wns_ps       [format %.2f $hold_wns]
figure hold_tns_ps       [format %.2f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
figure hold_violations   [sta::endpoint_violation_count min]

foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  sta::redirect_file_begin $output/${check}_paths.txt
  sta::report_path_ends [lrange $ends 0 [expr {$path_count - 1}]]
  sta::redirect_file_end
  figure ${check}_paths_reported [llength [lrange $ends 0 [expr {$path_count - 1}]]]
}

# Register clock pins that no clock reaches are untimed
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_max_rise] eq "-INF" && [get_property $pin arrival_max_fall] eq "-INF"} {
    incr unclocked
  }
}
figure unclocked_register_pins $unclocked

progress "setup and hold reported"

# ============================================================================
# Partition crossings
# ============================================================================

# Every first stage's worst path must end on a max_delay and none may carry
# a hold check, and likewise from the FIFO words. Any other path between
# core_clk and ch_clkN is an unbounded crossing. OpenSTA frees the path ends
# of one search at the next, so each is read before the next search starts.
proc loose_ends {side arguments} {
  set loose {}
  set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $ends {
    if {$side eq "min" || ![$path_end is_path_delay]} {
      lappend loose [get_full_name [$path_end pin]]
    }
  }
  return [list [llength $ends] $loose]
}

if {$mode eq "func"} {
  set bounded   0
  set unbounded {}
  foreach channel $channels {
    set partition     u_channel$channel
    set channel_clock [get_clocks ch_clk$channel]
    set core_clock    [get_clocks core_clk]
    foreach {label arguments} [list \
        "first stages"               [list -to [get_pins $partition/*.first_stage*/D]] \
        "FIFO words"                 [list -from [get_cells $partition/*.u_fifo.memory*] -to $core_clock] \
        "ch_clk$channel to core_clk" [list -from $channel_clock -to $core_clock] \
        "core_clk to ch_clk$channel" [list -from $core_clock -to $channel_clock]] {
      lassign [loose_ends max $arguments] setup_count setup_loose
      lassign [loose_ends min $arguments] hold_count hold_loose
      if {$setup_count > 0 && [llength $setup_loose] == 0 && $hold_count == 0} {
        incr bounded
      } else {
        lappend unbounded "$partition $label: $setup_count setup ends, [llength $setup_loose] without max_delay\
          [lrange $setup_loose 0 2], $hold_count hold ends [lrange $hold_loose 0 2]"
      }
    }
  }
  figure crossings_bounded   $bounded
  figure crossings_unbounded [llength $unbounded]
  set crossing_file [open $output/crossings.txt w]
  puts $crossing_file [join $unbounded \n]
  close $crossing_file
  progress "crossings checked"
}

# ============================================================================
# Cell area and hold buffers
# ============================================================================

# OpenROAD names the buffers of repair_timing -hold holdN. Physical-only
# cells and the macros count as no standard-cell area.
if {[info exists ::env(FLAT_MEASURE)] && $::env(FLAT_MEASURE)} {
  set area_of {}
  foreach level {partition top} {
    dict set cells $level 0
    dict set area  $level 0.0
    dict set hold_cells $level 0
    dict set hold_area  $level 0.0
  }
  set hold_masters {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $master]} continue
    set name [get_full_name $cell]
    if {[regexp {^u_channel(\d)/(.*)$} $name -> channel leaf]} {
      if {$channel != 0} continue
      set level partition
    } else {
      set level top
      set leaf  $name
    }
    if {![dict exists $area_of $master]} {
      dict set area_of $master [get_property [lindex [get_lib_cells */$master] 0] area]
    }
    set cell_area [dict get $area_of $master]
    dict incr cells $level
    dict set area $level [expr {[dict get $area $level] + $cell_area}]
    if {[regexp {^hold\d+$} $leaf]} {
      dict incr hold_cells $level
      dict set hold_area $level [expr {[dict get $hold_area $level] + $cell_area}]
      dict incr hold_masters $master
    }
  }
  foreach level {partition top} {
    figure ${level}_cells      [dict get $cells $level]
    figure ${level}_area_um2   [format %.3f [dict get $area $level]]
    figure ${level}_hold_cells [dict get $hold_cells $level]
    figure ${level}_hold_um2   [format %.3f [dict get $hold_area $level]]
  }
  figure hold_masters [join [lsort [dict keys $hold_masters]] ,]
  progress "cell area measured"
}

# ============================================================================
# Clock insertion and skew
# ============================================================================

# Late arrivals, with the corner's derates, from the clock ports
if {[info exists ::env(FLAT_MEASURE)] && $::env(FLAT_MEASURE)} {
  set sinks [open $output/clock_sinks.txt w]
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set name [get_full_name $pin]
    if {[string match u_channel* $name]} {
      set group partition_register
    } elseif {[regexp {^u_(gb|mb)_rdreg\d} $name]} {
      set group read_register
    } else {
      set group top_register
    }
    puts $sinks [format "core_clk %-20s %10s %s" $group [get_property $pin arrival_max_rise] $name]
  }
  foreach memory [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
    set pin [get_pins -of_objects $memory -filter "lib_pin_name == clk"]
    puts $sinks [format "core_clk %-20s %10s %s" sram [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }

  # The arrival at a partition's clock pin is taken at the first cells
  # inside the partition on that net.
  foreach channel $channels {
    set earliest ""
    foreach pin [get_pins -of_objects [get_nets u_channel$channel/core_clk] -filter "direction == input"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
        set first    [get_full_name $pin]
      }
    }
    puts $sinks [format "core_clk %-20s %10s %s" partition_pin $earliest $first]
    foreach pin [all_registers -clock_pins -clock [get_clocks ch_clk$channel]] {
      puts $sinks [format "ch_clk%d  %-20s %10s %s" $channel channel_register \
        [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
  close $sinks
  progress "clock sinks measured"
}

# Listed for reading only: the reset synchronizers' first stages have a
# constant D and are expected here.
check_setup -verbose -unconstrained_endpoints > $output/unconstrained.txt

progress "complete"
figure complete 1
close $figures
