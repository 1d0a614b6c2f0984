# ----------------------------------------------------------------------------
# check_floorplan_top.tcl
# Placed top held to its floorplan and scan targets
# ----------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/finback_rlc/4_place.odb"}]
if {![file exists $database]} {
  puts "FAIL  database $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}
proc um {value} {
  ord::dbu_to_microns $value
}

# Targets in um
set partition_gap   12.0
set gap_tolerance   0.1
set east_margin     12.0
set channel_limit   12.0
set halo_x          1.08
set halo_y          0.54
set chain_limit     800
set density_limit   0.60
set top_signal      M7

set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]

# ============================================================================
# Partition row
# ============================================================================

set partitions {}
for {set channel 0} {$channel < 8} {incr channel} {
  set inst [$block findInst u_channel$channel]
  if {$inst eq "NULL"} {
    verdict 0 "u_channel$channel exists"
    exit 1
  }
  lappend partitions $inst
  verdict [expr {[$inst getOrient] eq "R0"}] "u_channel$channel orientation [$inst getOrient] (R0)"
  verdict [expr {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"}] "u_channel$channel fixed"
}

set south [[lindex $partitions 0] getBBox]
for {set channel 1} {$channel < 8} {incr channel} {
  set west [[lindex $partitions [expr {$channel - 1}]] getBBox]
  set east [[lindex $partitions $channel] getBBox]
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  verdict [expr {[$east yMin] == [$south yMin] && $gap <= $partition_gap && $gap >= $partition_gap - $gap_tolerance}] \
    [format "u_channel%d to u_channel%d in a row, %.3f um apart (%.1f)" [expr {$channel - 1}] $channel $gap $partition_gap]
}
set margin [um [expr {[$die xMax] - [[[lindex $partitions 7] getBBox] xMax]}]]
verdict [expr {$margin >= $east_margin}] [format "u_channel7 to east edge %.3f um (at least %.1f)" $margin $east_margin]

# ============================================================================
# SRAM columns
# ============================================================================

set hard {}
foreach inst $partitions {
  lappend hard $inst
}
for {set channel 0} {$channel < 8} {incr channel} {
  set group  [$block findInst u_gb_sram$channel/u_macro]
  set merged [$block findInst u_mb_sram$channel/u_macro]
  verdict [expr {$group ne "NULL" && [$group getOrient] eq "MY"}] "u_gb_sram$channel/u_macro orientation MY"
  verdict [expr {$merged ne "NULL" && [$merged getOrient] eq "R0"}] "u_mb_sram$channel/u_macro orientation R0"
  set partition [[lindex $partitions $channel] getBBox]
  set centre [expr {([[$group getBBox] xMin] + [[$merged getBBox] xMax]) / 2.0}]
  verdict [expr {$centre > [$partition xMin] && $centre < [$partition xMax] && [[$group getBBox] yMin] >= [$partition yMax]}] \
    "column $channel stands above u_channel$channel"
  lappend hard $group $merged
}

# Every pair of partitions or macros that face each other across empty space
# forms a channel, which must be 12 um or narrower.
set widest 0.0
set channels 0
foreach a $hard {
  set box_a [$a getBBox]
  foreach b $hard {
    if {$a eq $b} continue
    set box_b [$b getBBox]
    foreach axis {x y} {
      if {$axis eq "x"} {
        set gap [expr {[$box_b xMin] - [$box_a xMax]}]
        set low [expr {max([$box_a yMin], [$box_b yMin])}]
        set high [expr {min([$box_a yMax], [$box_b yMax])}]
      } else {
        set gap [expr {[$box_b yMin] - [$box_a yMax]}]
        set low [expr {max([$box_a xMin], [$box_b xMin])}]
        set high [expr {min([$box_a xMax], [$box_b xMax])}]
      }
      if {$gap <= 0 || $high <= $low} continue
      set blocked 0
      foreach c $hard {
        if {$c eq $a || $c eq $b} continue
        set box_c [$c getBBox]
        if {$axis eq "x"} {
          set between [expr {[$box_c xMax] > [$box_a xMax] && [$box_c xMin] < [$box_b xMin] &&
                             [$box_c yMin] <= $low && [$box_c yMax] >= $high}]
        } else {
          set between [expr {[$box_c yMax] > [$box_a yMax] && [$box_c yMin] < [$box_b yMin] &&
                             [$box_c xMin] <= $low && [$box_c xMax] >= $high}]
        }
        if {$between} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      incr channels
      set width [um $gap]
      set widest [expr {max($widest, $width)}]
      if {$width > $channel_limit} {
        verdict 0 [format "channel %s to %s %.3f um (at most %.1f)" [$a getName] [$b getName] $width $channel_limit]
      }
    }
  }
}
verdict [expr {$widest <= $channel_limit}] [format "%d channels between partitions and macros, widest %.3f um (at most %.1f)" \
  $channels $widest $channel_limit]

# ============================================================================
# Keep-outs and register channels
# ============================================================================

# No row may reach into the halo around an SRAM or into a partition
set intrusions 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $hard {
    set box [$inst getBBox]
    set keep_x [expr {[string match u_channel* [$inst getName]] ? 0 : [ord::microns_to_dbu $halo_x]}]
    set keep_y [expr {[string match u_channel* [$inst getName]] ? 0 : [ord::microns_to_dbu $halo_y]}]
    if {[$row_box xMax] > [$box xMin] - $keep_x && [$row_box xMin] < [$box xMax] + $keep_x &&
        [$row_box yMax] > [$box yMin] - $keep_y && [$row_box yMin] < [$box yMax] + $keep_y} {
      incr intrusions
    }
  }
}
verdict [expr {$intrusions == 0}] "rows clear of the macro halos ($halo_x x $halo_y um) and partitions: $intrusions intrusions"

# Read registers are fenced into the channel between their SRAMs and the
# chain link, with the partition's bus buffers, into a box above the
# channel east of its partition. Every fence member, repair buffers
# included, must lie inside its fence.
for {set channel 0} {$channel < 8} {incr channel} {
  foreach {fence patterns} [list channel$channel [list "u_gb_rdreg$channel/*" "u_mb_rdreg$channel/*"] \
                                 link$channel    [list "u_llr_link$channel/*"]] {
    set region [$block findRegion $fence]
    if {$region eq "NULL"} {
      verdict 0 "fence $fence exists"
      continue
    }
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    # Cells from synthesis are named _N_ or after their register. Buffers
    # that repair added under the same hierarchy, and the tie cells of the
    # end links' idle chain inputs, may stand outside.
    set missing 0
    foreach inst [$block getInsts] {
      set leaf [lindex [split [$inst getName] /] end]
      if {![string match _* $leaf] && [string first "\$" $leaf] < 0} continue
      if {[string match TIE* [[$inst getMaster] getName]]} continue
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]] && [$inst getGroup] ne $group} {
          incr missing
        }
      }
    }
    set outside 0
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
    verdict [expr {$missing == 0 && $outside == 0 && [llength [$group getInsts]] > 0}] \
      "fence $fence: [llength [$group getInsts]] cells, $missing of its registers or gates left out, $outside outside"
  }
}

# ============================================================================
# Placement density
# ============================================================================

# Fillers and decaps of a routed database fill the rows and are no logic
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "CORE_SPACER"} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set density [expr {$cell_area / $row_area}]
verdict [expr {$density <= $density_limit}] [format "standard-cell density %.3f of row area (at most %.2f)" $density $density_limit]

# ============================================================================
# Pins
# ============================================================================

set south_names {^(rx[0-7]_.*|ch_clk[0-7]|ch_rst_n[0-7]|scan_clk|scan_mode|scan_en)$}
set north_names {^(cmd_.*|req_.*|llr_.*|core_clk|core_rst_n)$}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  if {[regexp $south_names $name]} {
    set side south
  } elseif {[regexp $north_names $name]} {
    set side north
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
    set side [expr {$bit < 64 ? "south" : "north"}]
  } else {
    lappend misplaced "$name (no side assigned)"
    continue
  }
  incr checked
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {$side eq "south"} {
    set ok [expr {[$box yMin] == [$die yMin]}]
  } else {
    set ok [expr {[$box yMax] == [$die yMax]}]
  }
  if {$ok && [regexp {^(?:rx([0-7])_|ch_clk([0-7])$|ch_rst_n([0-7])$)} $name -> a b c]} {
    set channel "$a$b$c"
    set partition [[lindex $partitions $channel] getBBox]
    set ok [expr {[$box xMin] >= [$partition xMin] && [$box xMax] <= [$partition xMax]}]
  }
  if {$ok && [$layer getRoutingLevel] > $top_level} {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name ($side)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides: $checked pins, [llength $misplaced] misplaced [lrange $misplaced 0 9]"

# ============================================================================
# Routing layers
# ============================================================================

set max_layer [$block getMaxRoutingLayer]
verdict [expr {$max_layer > 0 && $max_layer <= $top_level}] "signal routing limited to $top_signal (block setting level $max_layer)"

set above {}
set wire_paths [odb::new_dbWirePathItr]
set wire_path  [odb::new_dbWirePath]
set wire_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set level [[$sbox getTechLayer] getRoutingLevel]
      if {!$power && $level > $top_level} {
        lappend above [$net getName]
      }
    }
  }
  # dbWire has no shape list in Tcl, so its paths are walked
  if {!$power && [$net getWire] ne "NULL"} {
    $wire_paths begin [$net getWire]
    set high 0
    while {!$high && [$wire_paths getNextPath $wire_path]} {
      while {[$wire_paths getNextShape $wire_shape]} {
        set shape [$wire_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
          set high 1
          break
        }
      }
    }
    if {$high} {
      lappend above [$net getName]
    }
  }
}
verdict [expr {[llength $above] == 0}] "no signal wire above $top_signal: [llength $above] found"

set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict set supply_layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "M8 and M9 carry the supply grid ([lsort [dict keys $supply_layers]])"

# ============================================================================
# Top scan chains
# ============================================================================

# Each chain is followed from scan_in[64+k] through SI and QN to
# scan_out[64+k]. Repair may have put buffers or inverter pairs on a hop,
# so every hop is searched through buffer and inverter trees.
proc hop_targets {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bit [expr {64 + $chain}]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    # A QN also reaches functional output ports through its inverter
    lassign [hop_targets $net] flops ports
    set ports [lsearch -all -inline -glob $ports "scan_out*"]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      incr length
      set net [[[lindex $flops 0] findITerm QN] getNet]
    } else {
      if {[llength $flops] == 0 && [llength $ports] == 1} {
        set end [lindex $ports 0]
      }
      break
    }
  }
  incr chained $length
  verdict [expr {$end eq "scan_out\[$bit\]" && $length > 0 && $length <= $chain_limit}] \
    "chain $chain: scan_in\[$bit\] to [expr {$end eq "" ? "no single port" : $end}], $length flops (at most $chain_limit)"
}
verdict [expr {$chained == $scan_flops}] "8 top chains hold $chained of $scan_flops scan flops"

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_floorplan_top: $failures failed"
  exit 1
}
puts "check_floorplan_top: all passed"
