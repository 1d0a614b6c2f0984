# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Eight scan chains stitched by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Scan flops by clock
# ============================================================================

# Follows a clock net back through clock gates and buffers to its port.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set core_flops    {}
set channel_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  switch $clock {
    core_clk { lappend core_flops    [list $inst $x $y] }
    ch_clk   { lappend channel_flops [list $inst $x $y] }
    default  { error "scan_stitch: [$inst getName] is clocked from '$clock'" }
  }
}

# ============================================================================
# Chain order
# ============================================================================

# Each chain runs north along the west half of its region and back south
# along the east half, so that it starts and ends near its ports on the
# south edge.
proc loop_order {flops} {
  set flops  [lsort -integer -index 1 $flops]
  set middle [expr {[llength $flops] / 2}]
  set west   [lsort -integer -increasing -index 2 [lrange $flops 0 [expr {$middle - 1}]]]
  set east   [lsort -integer -decreasing -index 2 [lrange $flops $middle end]]
  set order  {}
  foreach flop [concat $west $east] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# Chains 0 to 6 take equal shares of the core_clk flops in strips from west
# to east, and chain 7 takes every ch_clk flop.
set core_flops [lsort -integer -index 1 $core_flops]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last  [expr {($chain + 1) * $core_count / 7 - 1}]
  lappend chains [loop_order [lrange $core_flops $first $last]]
}
lappend chains [loop_order $channel_flops]

# ============================================================================
# Connections
# ============================================================================

# Edits go through the timer's netlist commands, so that the timing graph
# stays in step with the database.
set tie_net [$block findNet scan_si_tie]
$tie_net setDoNotTouch 0

proc output_net {flop} {
  set output [get_pins "$flop/QN"]
  set net    [get_nets -quiet -of_objects $output]
  if {$net eq ""} {
    set net [make_net "${flop}_scan"]
    connect_pin $net $output
  }
  return $net
}

proc driving_cell {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return ""
}

set report [open build/rlc_channel/reports/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops {}
  foreach inst [lindex $chains $chain] {
    lappend flops [$inst getName]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    connect_pin [make_net [$scan_in getName]] [get_ports [$scan_in getName]]
  }
  set net [get_nets [[$scan_in getNet] getName]]

  foreach flop $flops {
    set shift_in [get_pins "$flop/SI"]
    disconnect_pin scan_si_tie $shift_in
    connect_pin $net $shift_in
    set net [output_net $flop]
  }

  # The port buffer that held scan_out low now takes the chain's last QN.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [get_nets [[$scan_out getNet] getName]]
  set port_driver  [driving_cell $port_net]
  set buffer_input [get_pins -quiet "$port_driver/A"]
  if {$port_driver ne "" && $buffer_input ne ""} {
    disconnect_pin [get_nets -of_objects $buffer_input] $buffer_input
    connect_pin $net $buffer_input
  } else {
    disconnect_pin $port_net [get_ports [$scan_out getName]]
    connect_pin $net [get_ports [$scan_out getName]]
  }

  set clock [expr {$chain < 7 ? "core_clk" : "ch_clk"}]
  puts $report [format "chain %d  %-8s  %4d flops  first %s  last %s" $chain $clock [llength $flops] \
    [lindex $flops 0] [lindex $flops end]]
  puts [format "scan_stitch: chain %d  %-8s  %4d flops" $chain $clock [llength $flops]]
}
close $report

# ============================================================================
# Clean-up
# ============================================================================

# The tie cells that held SI and scan_out low now drive nothing.
set idle_ties {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend idle_ties [list [$inst getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
    }
  }
}
foreach tie $idle_ties {
  lassign $tie inst net
  puts "scan_stitch: removed $inst, which drives nothing"
  delete_instance [get_cells $inst]
  if {$net ne ""} {
    delete_net [get_nets $net]
  }
}
