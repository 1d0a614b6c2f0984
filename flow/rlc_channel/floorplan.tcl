# ----------------------------------------------------------------------------
# floorplan.tcl
# Partition outline, rows, pins, taps and M6 reservation
# ----------------------------------------------------------------------------

read_db build/rlc_channel/1_synth.odb

# ============================================================================
# Scan flops
# ============================================================================

# The outline is sized on the scan netlist, so the swap comes first.
source flow/rlc_channel/scan_swap.tcl

# ============================================================================
# Outline
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The die is 1.5 times as tall as it is wide and the core, inset by the
# margin on every side, is sized for 57% utilization. The margin keeps the
# first cells clear of the edge pins.
set utilization 0.57
set aspect      1.5
set margin      1.08
set site_width  0.054
set row_height  0.27

set core_target [expr {$cell_area / $utilization}]
set core_width  [expr {(-$margin + sqrt($margin * $margin + 4 * $aspect * $core_target)) / (2 * $aspect)}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {$aspect * $core_width + ($aspect - 1) * 2 * $margin}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $die_width $die_height $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

# ============================================================================
# Routing layers
# ============================================================================

# M7 and above belong to the top.
set_routing_layers -signal M2-M6 -clock M4-M6

# ============================================================================
# M6 reservation for the top
# ============================================================================

# A third of the M6 tracks, in full-width bands, is kept for the top's buses
# across the partition. Routing obstructions, unlike a global-route
# adjustment, hold for the detailed router too, and the abstract LEF shows
# the top exactly which tracks are free. An obstruction counts as a wide
# shape, so the outermost track of each band is lost to spacing on both
# sides. Each band is made two tracks taller to leave a full third usable.
set m6        [[ord::get_db_tech] findLayer M6]
set m6_grid   [$block findTrackGrid $m6]
set m6_tracks [$m6_grid getGridY]
set m6_pitch    [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]
set track_count [llength $m6_tracks]

set band_count  8
set band_period [expr {$track_count / $band_count}]
set band_tracks [expr {int(ceil($track_count / 3.0 / $band_count)) + 2}]

for {set band 0} {$band < $band_count} {incr band} {
  set first [expr {$band * $band_period + ($band_period - $band_tracks) / 2}]
  set last  [expr {$first + $band_tracks - 1}]
  set y_low  [expr {[lindex $m6_tracks $first] - $m6_pitch / 2}]
  set y_high [expr {[lindex $m6_tracks $last] + $m6_pitch / 2}]
  odb::dbObstruction_create $block $m6 0 $y_low [expr {round($die_width * $dbu)}] $y_high
}

puts "floorplan: $band_count M6 bands of $band_tracks tracks, period $band_period of $track_count tracks"

# ============================================================================
# Pins
# ============================================================================

# Pins are fixed here, so the top can be built on this outline at once. Each
# row starts at a coordinate along its edge and steps by a fixed pitch,
# cycling through the given layers.
proc place_pin_row {names edge start step layers} {
  global die_width die_height
  set widths {M3 0.018 M4 0.024 M5 0.024}
  set length 0.216
  set index  0
  foreach name $names {
    set position [expr {$start + $index * $step}]
    set layer    [lindex $layers [expr {$index % [llength $layers]}]]
    set width    [dict get $widths $layer]
    switch $edge {
      north { set location [list $position $die_height] ; set size [list $width $length] }
      south { set location [list $position 0]           ; set size [list $width $length] }
      east  { set location [list $die_width $position]  ; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return [expr {$start + $index * $step}]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# North: macro buses around the register channel, group buffer to the west
# and merged-bit buffer to the east of the centre. Read and write bits of one
# bitline sit side by side, and both buses run west to east in bit order.
set group_pins {}
foreach read [bus gb_rdata 256] write [bus gb_wdata 256] {
  lappend group_pins $read $write
}
lappend group_pins {*}[bus gb_addr 8] gb_ce gb_we gb_rcap

set merged_pins [concat [bus mb_addr 8] mb_ce mb_we mb_rcap]
foreach read [bus mb_rdata 128] write [bus mb_wdata 128] {
  lappend merged_pins $read $write
}

set vertical_step 0.048
set centre        [expr {$die_width / 2}]
set group_start   [expr {$centre - 0.5 - [llength $group_pins] * $vertical_step}]

place_pin_row $group_pins north $group_start $vertical_step {M3 M5}
set merged_end [place_pin_row $merged_pins north [expr {$centre + 0.5}] $vertical_step {M3 M5}]
place_pin_row core_clk north [expr {$merged_end + 1.0}] $vertical_step M5

# South: each core_clk chain has its ports under its own strip of the
# partition, and the PHY receive group with the ch_clk chain sits between
# strips 3 and 4.
set strip_width [expr {$die_width / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  set strip_centre [expr {($chain + 0.5) * $strip_width}]
  place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$strip_centre - $vertical_step}] [expr {2 * $vertical_step}] M5
}

set receive_pins [concat rx_valid [bus rx_data 32] ch_clk ch_rst_n scan_mode scan_en {scan_in[7]} {scan_out[7]}]
set receive_start [expr {4 * $strip_width - [llength $receive_pins] * $vertical_step / 2}]
place_pin_row $receive_pins south $receive_start $vertical_step {M3 M5}

# East: LLR stream from the north end, then requests, commands and the core
# reset, all on M4 at every second track.
set east_pins [concat \
  [bus llr_tdata 512] llr_tvalid llr_tlast [bus llr_tuser 9] llr_tready \
  [bus req_data 59] req_valid req_ready req_accepted \
  [bus cmd_data 57] cmd_valid cmd_ready \
  core_rst_n]
place_pin_row $east_pins east [expr {$die_height - 2.0}] -0.096 M4

foreach clock {core_clk ch_clk} {
  [$block findBTerm $clock] setSigType CLOCK
}

# ============================================================================
# Taps
# ============================================================================

# Every cell must lie within 30 um of a tap along both wells.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

# ============================================================================
# Save
# ============================================================================

write_db build/rlc_channel/2_floorplan.odb
