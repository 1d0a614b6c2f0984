# ----------------------------------------------------------------------------
# pins.tcl
# Top pins by edge, aligned to the partitions below them
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# M5 tracks start at 0.012 um on a 0.048 um pitch. Pins stand two tracks
# apart at least.
set track_offset 0.012
set track_pitch  0.048
set pin_pitch    0.096
set pin_size     {0.024 0.240}

proc on_track {x} {
  global track_offset track_pitch
  expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}
}

# ============================================================================
# South edge
# ============================================================================

# Every PHY, channel clock, channel reset and partition scan pin stands
# below the partition pin that it serves, in channel order.
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set channel ""
  if {[regexp {^rx([0-7])_(data\[[0-9]+\]|valid)$} $name -> channel pin]} {
    set pin rx_$pin
  } elseif {[regexp {^ch_clk([0-7])$} $name -> channel]} {
    set pin ch_clk
  } elseif {[regexp {^ch_rst_n([0-7])$} $name -> channel]} {
    set pin ch_rst_n
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit] && $bit < 64} {
    set channel [expr {$bit / 8}]
    set pin scan_$direction\[[expr {$bit % 8}]\]
  }
  if {$channel eq ""} continue
  set iterm [[$block findInst u_channel$channel] findITerm $pin]
  set box [$iterm getBBox]
  lappend south [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $name]
}

# The shared test controls enter at the centre gap of the partition row
set middle [expr {$die_width / 2}]
lappend south [list [expr {$middle - 0.5}] scan_mode] [list $middle scan_clk] [list [expr {$middle + 0.5}] scan_en]

set last -1
foreach entry [lsort -real -index 0 $south] {
  lassign $entry x name
  set x [on_track $x]
  if {$x < $last + $pin_pitch - 1e-6} {
    set x [expr {$last + $pin_pitch}]
  }
  place_pin -pin_name $name -layer M5 -location [list $x 0.12] -pin_size $pin_size -force_to_die_boundary
  set last $x
}
puts "South pins: [llength $south]"

# ============================================================================
# North edge
# ============================================================================

# The LLR port is centred above the middle of the die, where its port
# buffer stands. The command port lies west of it and the request port east.
# The LLR pins stand two tracks of the command pins' pitch apart: at one
# pitch the 527 pins spanned 76 um, and after 5 iterations of run T14's
# detailed route 2,258 violations lay in the LLR arbiter below them, whose
# cells the placer packs under the port (50 to 70% cell density).
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names $name\[$bit\]
  }
  return $names
}

# The port's control pins stand in its middle, because llr_tready reaches
# the ready register of every link box: at the west end of the wider port,
# its path to link 7 was the worst at placement (-63.8 ps against -25.9 ps
# in run T14, a placement probe on the partition's global-route views).
set llr_data  [bus llr_tdata 512]
set llr_pins  [concat [lrange $llr_data 0 255] llr_tready llr_tvalid llr_tlast [bus llr_tid 3] [bus llr_tuser 9] \
  [lrange $llr_data 256 end]]
set west_pins [concat [bus cmd_data 64] cmd_valid cmd_ready core_rst_n]
set east_pins [concat req_ready req_valid [bus req_data 64]]

set north_pitch 0.144
set llr_pitch   0.288
set block_gap   4.0
set llr_start   [on_track [expr {$middle - [llength $llr_pins] * $llr_pitch / 2}]]
set west_start  [on_track [expr {$llr_start - $block_gap - [llength $west_pins] * $north_pitch}]]
set east_start  [on_track [expr {$llr_start + [llength $llr_pins] * $llr_pitch + $block_gap}]]
set east_end    [expr {$east_start + [llength $east_pins] * $north_pitch}]
set y [expr {$die_height - 0.12}]

# core_clk stands above the root of the partition trunk, the mean of the
# partition clock pins, because its multiplexer is moved under the port
# and the partition branch starts there. Beside the command port, the
# branch ran 176 um from the multiplexer (x 266.7 um) to its root
# (x 323 um), and the partition pins reached 269.4 to 278.4 ps from the
# port against the specification's 270 ps (run T14's global route). A port
# pin that would fall within one pitch of it moves to the pitch beyond it.
set clock_sum 0.0
for {set channel 0} {$channel < 8} {incr channel} {
  set box [[[$block findInst u_channel$channel] findITerm core_clk] getBBox]
  set clock_sum [expr {$clock_sum + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
}
set clock_x [on_track [expr {$clock_sum / 8}]]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $y] -pin_size $pin_size -force_to_die_boundary
puts [format "core_clk at x %.3f um" $clock_x]

foreach {start pitch names} [list $west_start $north_pitch $west_pins $llr_start $llr_pitch $llr_pins \
                                 $east_start $north_pitch $east_pins] {
  set x $start
  foreach name $names {
    if {abs($x - $clock_x) < $pitch - 1e-6} {
      set x [on_track [expr {$clock_x + $pitch}]]
    }
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# The top's scan chains are cut from west to east by location, so chain k
# ends in the k-th eighth of the die. Its pins stand above that eighth, or
# just beside the port pins where those take the place.
set scan_pins 0
for {set chain 0} {$chain < 8} {incr chain} {
  set x [on_track [expr {($chain + 0.5) * $die_width / 8}]]
  if {$x > $west_start - $block_gap && $x < $east_end + $block_gap} {
    if {$x - $west_start < $east_end - $x} {
      set x [on_track [expr {$west_start - $block_gap}]]
    } else {
      set x [on_track [expr {$east_end + $block_gap}]]
    }
  }
  set bit [expr {64 + $chain}]
  place_pin -pin_name scan_in\[$bit\]  -layer M5 -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name scan_out\[$bit\] -layer M5 -location [list [expr {$x + $north_pitch}] $y] \
    -pin_size $pin_size -force_to_die_boundary
  incr scan_pins 2
}
puts "North pins: [expr {[llength $west_pins] + [llength $llr_pins] + [llength $east_pins] + $scan_pins + 1}]"
