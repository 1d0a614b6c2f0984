# ----------------------------------------------------------------------------
# layout_figures.tcl
# Vt mix, utilization, M6 tracks and hold buffers
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set partition_database [setting LAYOUT_PARTITION_ODB build/rlc_channel/6_final.odb]
set top_database       [setting LAYOUT_TOP_ODB build/finback_rlc/6_final.odb]
set report_path        [setting LAYOUT_REPORT build/flat/layout_figures.txt]
set copies             8

# Limits
set slvt_limit_pct     [setting LAYOUT_SLVT_PCT 25.0]
set hold_limit_pct     [setting LAYOUT_HOLD_PCT 10.0]
set m6_free_limit_pct  [setting LAYOUT_M6_FREE_PCT 33.3]

file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures 0
proc line {text} {
  global report
  puts $text
  puts $report $text
}
proc verdict {ok text} {
  global failures
  if {$ok} {
    line "PASS  $text"
  } else {
    line "FAIL  $text"
    incr failures
  }
}

# ============================================================================
# Databases
# ============================================================================

set blocks {}
foreach {level path} [list partition $partition_database top $top_database] {
  if {![file isfile $path]} {
    verdict 0 "$level database $path not found"
    continue
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message] || [$database getChip] eq "NULL"} {
    verdict 0 "$level database $path not read: $message"
    continue
  }
  dict set blocks $level [[$database getChip] getBlock]
  line "$level database $path"
}
if {[dict size $blocks] != 2} {
  line "layout_figures: $failures failed"
  close $report
  exit 1
}

# ============================================================================
# Cells, Vt mix and hold buffers
# ============================================================================

# Taps, fillers and decaps are physical only, and macros are no standard
# cells. Cells whose name ends in _SL are SLVT. OpenROAD names the buffers of
# repair_timing -hold holdN.
line ""
line [format "%-10s %8s %8s %6s %12s %12s %6s %6s %10s %6s" level cells SLVT % "cell um2" "core um2" util% hold "hold um2" %]
dict for {level block} $blocks {
  set dbu [$block getDbUnitsPerMicron]
  set cells      0
  set slvt       0
  set area       0.0
  set macro_area 0.0
  set hold       0
  set hold_area  0.0
  set hold_masters {}
  set misnamed   {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $cell_area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      if {![regexp {^hold\d+$} [$inst getName]] || ![regexp {^(BUF|HB|DLY)} $name]} {
        lappend misnamed "[$inst getName] ($name)"
      }
      incr hold
      set hold_area [expr {$hold_area + $cell_area}]
      dict incr hold_masters $name
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  dict set figures $level [dict create cells $cells slvt $slvt area $area macro_area $macro_area \
                                       core_area $core_area hold $hold hold_area $hold_area]
  line [format "%-10s %8d %8d %6.2f %12.1f %12.1f %6.1f %6d %10.1f %6.2f" $level $cells $slvt \
    [expr {100.0 * $slvt / max($cells, 1)}] $area $core_area [expr {100 * $area / $core_area}] \
    $hold $hold_area [expr {100 * $hold_area / max($area, 1e-9)}]]
  dict set masters $level $hold_masters
  dict set odd $level $misnamed
}

# The total counts every partition copy
set total_cells 0
set total_slvt  0
set total_area  0.0
set total_hold  0.0
dict for {level values} $figures {
  set weight [expr {$level eq "partition" ? $copies : 1}]
  set total_cells [expr {$total_cells + $weight * [dict get $values cells]}]
  set total_slvt  [expr {$total_slvt + $weight * [dict get $values slvt]}]
  set total_area  [expr {$total_area + $weight * [dict get $values area]}]
  set total_hold  [expr {$total_hold + $weight * [dict get $values hold_area]}]
}
line [format "%-10s %8d %8d %6.2f %12.1f" total $total_cells $total_slvt [expr {100.0 * $total_slvt / $total_cells}] $total_area]
line ""
set top_values [dict get $figures top]
line [format "top utilization with partitions and SRAMs: %.1f%%" \
  [expr {100 * ([dict get $top_values area] + [dict get $top_values macro_area]) / [dict get $top_values core_area]}]]
dict for {level hold_masters} $masters {
  line "$level hold buffer cells: $hold_masters"
}
line ""

dict for {level values} $figures {
  set share [expr {100.0 * [dict get $values slvt] / max([dict get $values cells], 1)}]
  verdict [expr {$share <= $slvt_limit_pct}] [format "%s SLVT %.2f%% of instances (at most %.1f%%)" $level $share $slvt_limit_pct]
}
set share [expr {100.0 * $total_slvt / $total_cells}]
verdict [expr {$share <= $slvt_limit_pct}] [format "total SLVT %.2f%% of instances (at most %.1f%%)" $share $slvt_limit_pct]

dict for {level values} $figures {
  set share [expr {100.0 * [dict get $values hold_area] / [dict get $values area]}]
  verdict [expr {$share < $hold_limit_pct}] [format "%s hold buffers %d, %.2f%% of standard-cell area (under %.1f%%)" \
    $level [dict get $values hold] $share $hold_limit_pct]
  verdict [expr {[llength [dict get $odd $level]] == 0}] \
    "$level cells named hold are all holdN buffers: [lrange [dict get $odd $level] 0 4]"
}
set share [expr {100.0 * $total_hold / $total_area}]
verdict [expr {$share < $hold_limit_pct}] [format "total hold buffers %.2f%% of standard-cell area (under %.1f%%)" $share $hold_limit_pct]

# ============================================================================
# Partition M6 tracks
# ============================================================================

# A track counts as taken when any signal wire of the partition lies on it.
# Only tracks that stay free over the whole partition serve the top's buses.
set block  [dict get $blocks partition]
set layer  [[[$block getDataBase] getTech] findLayer M6]
set grid   [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
set first  [lindex $tracks 0]
set step   [expr {([lindex $tracks end] - $first) / ([llength $tracks] - 1)}]
if {$first + $step * ([llength $tracks] - 1) != [lindex $tracks end]} {
  verdict 0 "partition M6 tracks are not one even grid"
}
set die [$block getDieArea]
set track_length [expr {$horizontal ? [$die dx] : [$die dy]}]

# Marks the tracks that a shape from low to high covers
proc cover {name low high} {
  upvar $name covered
  global first step tracks
  set from [expr {max(0, ($low - $first + $step - 1) / $step)}]
  set to   [expr {min([llength $tracks] - 1, ($high - $first) / $step)}]
  for {set index $from} {$index <= $to} {incr index} {
    dict set covered $index 1
  }
}

# dbWire has no shape list in Tcl, so its paths are walked
set paths      [odb::new_dbWirePathItr]
set path       [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set taken {}
set wire_length 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
      if {$horizontal} {
        cover taken [$shape yMin] [$shape yMax]
        set wire_length [expr {$wire_length + [$shape xMax] - [$shape xMin]}]
      } else {
        cover taken [$shape xMin] [$shape xMax]
        set wire_length [expr {$wire_length + [$shape yMax] - [$shape yMin]}]
      }
    }
  }
}

set free_pct   [expr {100.0 * ([llength $tracks] - [dict size $taken]) / [llength $tracks]}]
set length_pct [expr {100.0 * $wire_length / ($track_length * double([llength $tracks]))}]
line ""
line [format "partition M6: %d tracks, %d with signal wires, wire length %.1f um (%.2f%% of track length)" \
  [llength $tracks] [dict size $taken] [expr {$wire_length / double([$block getDbUnitsPerMicron])}] $length_pct]

# Before detailed routing the guides give an estimate, which is printed but
# can never pass.
if {$routed_nets == 0} {
  set guided {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "M6"} continue
      set box [$guide getBox]
      if {$horizontal} {
        cover guided [$box yMin] [$box yMax]
      } else {
        cover guided [$box xMin] [$box xMax]
      }
    }
  }
  line [format "partition M6 estimate from global-route guides: %d tracks under a guide, %.1f%% free" \
    [dict size $guided] [expr {100.0 * ([llength $tracks] - [dict size $guided]) / [llength $tracks]}]]
  verdict 0 "partition database has no detailed signal routing, so its M6 tracks can't be counted"
} else {
  verdict [expr {$free_pct >= $m6_free_limit_pct}] \
    [format "partition M6 tracks free of signal wires %.1f%% (at least %.1f%%)" $free_pct $m6_free_limit_pct]
}

# ============================================================================
# Channels
# ============================================================================

# Macros and partitions do not move after placement, so the channel widths
# are those that check_floorplan_top.tcl holds to 12 um. The make target runs
# it on the routed top as well.
line ""
line "channels between partitions and macros: checked by check_floorplan_top.tcl"

line ""
if {$failures > 0} {
  line "layout_figures: $failures failed"
  close $report
  exit 1
}
line "layout_figures: all passed"
close $report
