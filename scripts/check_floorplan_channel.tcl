# ----------------------------------------------------------------------------
# check_floorplan_channel.tcl
# Floorplan and scan targets of the placed partition
# ----------------------------------------------------------------------------

set placed_db    build/rlc_channel/4_place.odb
set floorplan_db build/rlc_channel/2_floorplan.odb
if {[info exists ::env(CHECK_PLACED_DB)]} {
  set placed_db $::env(CHECK_PLACED_DB)
}
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set floorplan_db $::env(CHECK_FLOORPLAN_DB)
}

set failures 0

# Runs one check. A check that stops with an error counts as failed.
proc check {name body} {
  global failures
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL  $name: could not run ($result)"
    incr failures
  } elseif {[lindex $result 0]} {
    puts "PASS  $name: [lindex $result 1]"
  } else {
    puts "FAIL  $name: [lindex $result 1]"
    incr failures
  }
}

foreach file [list $placed_db $floorplan_db] {
  if {![file exists $file]} {
    puts "FAIL  database $file is missing"
    exit 1
  }
}

read_db $placed_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Outline and utilization
# ============================================================================

check "no macros" {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  list [expr {[llength $macros] == 0}] "[llength $macros] macros"
}

check "aspect ratio" {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  list [expr {abs($ratio - 1.5) <= 0.02 * 1.5}] [format "height:width %.4f, target 1.5 within 2%%" $ratio]
}

check "starting utilization" {
  set start [odb::dbDatabase_create]
  odb::read_db $start $floorplan_db
  set start_block [[$start getChip] getBlock]
  set area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$start_block getCoreArea]
  set utilization [expr {100 * $area / (double([$core dx]) * [$core dy])}]
  list [expr {abs($utilization - 57) <= 2}] [format "%.1f%% at the floorplan, target 57 within 2 points" $utilization]
}

# ============================================================================
# Pins
# ============================================================================

check "pin sides" {
  set sides {
    south {rx_* ch_clk ch_rst_n scan_*}
    north {gb_* mb_* core_clk}
    east  {cmd_* req_* llr_* core_rst_n}
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $side
        }
      }
    }
    set box [$bterm getBBox]
    set found ""
    if {[$box yMax] == [$die yMax]} { set found north }
    if {[$box yMin] == [$die yMin]} { set found south }
    if {[$box xMax] == [$die xMax]} { set found east }
    if {[$box xMin] == [$die xMin]} { set found west }
    if {$expected eq "" || $found ne $expected} {
      lappend wrong "$name on '$found', expected '$expected'"
    }
    incr count
  }
  list [expr {[llength $wrong] == 0}] "$count signal pins, [llength $wrong] misplaced [lrange $wrong 0 4]"
}

# ============================================================================
# Routing layers
# ============================================================================

check "routing layers" {
  set top_level  [[$tech findLayer M6] getRoutingLevel]
  set high_layer [$block getMaxRoutingLayer]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend above [$net getName]
        }
      }
    }
  }
  list [expr {$high_layer <= $top_level && $high_layer > 0 && [llength $above] == 0}] \
    "flow's top routing layer M$high_layer, [llength $above] pins or straps above M6"
}

check "M6 third left to the top" {
  set m6     [$tech findLayer M6]
  set tracks [[$block findTrackGrid $m6] getGridY]
  set clearance [expr {[$m6 getWidth] / 2 + [$m6 findV55Spacing [$die dy] [$die dx]]}]

  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }

  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          lappend shapes [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m6} {
          lappend shapes [list [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set free 0
  foreach y $tracks {
    set low  [expr {$y - $clearance}]
    set high [expr {$y + $clearance}]
    set inside 0
    foreach band $bands {
      if {$low >= [lindex $band 0] && $high <= [lindex $band 1]} {
        set inside 1
      }
    }
    foreach shape $shapes {
      if {$low < [lindex $shape 1] && $high > [lindex $shape 0]} {
        set inside 0
      }
    }
    incr free $inside
  }
  set total [llength $tracks]
  list [expr {3 * $free >= $total}] [format "%d of %d M6 tracks free (%.1f%%), at least a third" $free $total [expr {100.0 * $free / $total}]]
}

# ============================================================================
# Scan chains
# ============================================================================

# Clock port that a clock net comes from, through gates and buffers.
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

# Scan inputs and scan_out ports that a net reaches, through buffers and
# inverters that repair may have added.
proc scan_loads {net} {
  set inputs {}
  set ports  {}
  set nets   [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend inputs $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  list $inputs $ports
}

set chains {}
check "scan chains" {
  set problems {}
  set on_chain [dict create]
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] drives nothing"
      lappend chains {}
      continue
    }
    set net   [$port getNet]
    set flops {}
    while 1 {
      lassign [scan_loads $net] inputs ports
      if {[llength $inputs] == 1 && [llength $ports] == 0} {
        set flop [lindex $inputs 0]
        if {[dict exists $on_chain [$flop getName]]} {
          lappend problems "chain $chain loops at [$flop getName]"
          break
        }
        dict set on_chain [$flop getName] $chain
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          lappend problems "chain $chain stops at [$flop getName]"
          break
        }
      } elseif {[llength $inputs] == 0 && $ports eq [list "scan_out\[$chain\]"]} {
        break
      } else {
        lappend problems "chain $chain forks or ends elsewhere after [llength $flops] flops"
        break
      }
    }
    lappend chains $flops
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {[dict size $on_chain] != $scan_flops} {
    lappend problems "[expr {$scan_flops - [dict size $on_chain]}] scan flops on no chain"
  }

  set lengths {}
  foreach flops $chains {
    lappend lengths [llength $flops]
  }
  list [expr {[llength $problems] == 0}] "8 chains of $lengths flops [lrange $problems 0 3]"
}

check "chain length" {
  set longest 0
  foreach flops $chains {
    set longest [expr {max($longest, [llength $flops])}]
  }
  list [expr {[llength $chains] == 8 && $longest <= 800}] "longest chain $longest flops, at most 800"
}

check "chain clocks" {
  set problems {}
  set chain 0
  foreach flops $chains {
    set expected [expr {$chain == 7 ? "ch_clk" : "core_clk"}]
    foreach flop $flops {
      set clock [clock_port [[$flop findITerm CLK] getNet]]
      if {$clock ne $expected} {
        lappend problems "chain $chain holds [$flop getName] on '$clock'"
      }
      if {[regexp {u_rst_sync|\.first_stage|\.sync_out} [$flop getName]]} {
        lappend problems "chain $chain holds synchronizer stage [$flop getName]"
      }
    }
    incr chain
  }
  list [expr {[llength $problems] == 0}] "chain 7 on ch_clk, 0 to 6 on core_clk, no synchronizer stage; [llength $problems] problems [lrange $problems 0 3]"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_floorplan_channel: $failures checks failed"
  exit 1
}
puts "check_floorplan_channel: all checks passed"
