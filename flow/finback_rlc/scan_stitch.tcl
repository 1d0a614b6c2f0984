# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Eight top scan chains stitched by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Chain order
# ============================================================================

# Every top scan flop is on core_clk. The flops are cut into eight chains of
# equal length in strips from west to east, and each chain snakes through
# its strip in 10 um columns, south and north in turn.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set strip [ord::microns_to_dbu 10.0]

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lrange $flops [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
  set columns {}
  foreach flop $members {
    dict lappend columns [expr {[lindex $flop 1] / $strip}] $flop
  }
  # The last column runs north, so the chain ends near its scan_out pin
  set order {}
  set northward [expr {[dict size $columns] % 2}]
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr {$northward ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $direction -index 2 [dict get $columns $column]] {
      lappend order [lindex $flop 0]
    }
    set northward [expr {!$northward}]
  }
  lappend chains $order
}

# ============================================================================
# Connections
# ============================================================================

# Chain k of the top runs from scan_in[64+k] to scan_out[64+k]. SDFH has QN
# only, so every stage inverts and the shift test accounts for it.
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set bit [expr {64 + $chain}]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }

  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
      $output connect $net
    }
  }

  # The buffer that held scan_out low takes the last QN instead, and the
  # tie net it leaves is swept by repair_tie_fanout later.
  set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ni {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}} {
    error "scan_stitch: scan_out\[$bit\] is not driven by a port buffer"
  }
  set buffer_input [$driver findITerm A]
  $buffer_input disconnect
  $buffer_input connect $net

  set first [lindex $chains $chain 0]
  set last  [lindex $chains $chain end]
  puts $report [format "chain %d  scan_in\[%d\] -> scan_out\[%d\]  %4d flops  first %s  last %s" \
    $chain $bit $bit [llength [lindex $chains $chain]] [$first getName] [$last getName]]
}
close $report
puts "Scan chains stitched: 8 chains over $count flops"
