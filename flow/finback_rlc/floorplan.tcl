# ----------------------------------------------------------------------------
# floorplan.tcl
# Top outline, partition row, SRAM columns and register channels
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_verilog $build/1_synth.v
link_design finback_rlc

foreach constraint {func_mode corners func_interface global} {
  read_sdc $project_root/constraints/finback_rlc/$constraint.sdc
}

set block [ord::get_db_block]

# ============================================================================
# Sizes
# ============================================================================

proc width_of {name} {
  ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]
}
proc height_of {name} {
  ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getHeight]
}
proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

set partition_width  [width_of u_channel0]
set partition_height [height_of u_channel0]
set group_width      [width_of u_gb_sram0/u_macro]
set merged_width     [width_of u_mb_sram0/u_macro]
set macro_height     [expr {max([height_of u_gb_sram0/u_macro], [height_of u_mb_sram0/u_macro])}]

set site_width 0.054
set row_height 0.27

# Margins in um
set partition_gap    12.0
set side_margin      14.0
set south_band        5.4
set macro_gap         4.32
set register_channel 12.0
set north_band       32.4
set core_inset        1.08

# The partition's signal pins must land on the top's routing tracks, so its
# origin steps on the least common multiple of the pitches of its pin layers.
# The pitch is rounded down, so no channel between partitions exceeds 12 um.
proc greatest_divisor {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set grid_x 1
set grid_y 1
foreach mterm [[[$block findInst u_channel0] getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      set pitch [$layer getPitch]
      if {[$layer getDirection] eq "VERTICAL"} {
        set grid_x [expr {$grid_x * $pitch / [greatest_divisor $grid_x $pitch]}]
      } else {
        set grid_y [expr {$grid_y * $pitch / [greatest_divisor $grid_y $pitch]}]
      }
    }
  }
}
set grid_x [ord::dbu_to_microns $grid_x]
set grid_y [ord::dbu_to_microns $grid_y]
puts "Partition placement grid $grid_x x $grid_y um"

set partition_pitch [expr {floor(($partition_width + $partition_gap) / $grid_x + 1e-6) * $grid_x}]
set partition_x0    [snap_up $side_margin $grid_x]
set south_band      [snap_up $south_band $grid_y]
set column_width    [expr {$group_width + $register_channel + $merged_width}]
set macro_row_y     [expr {$south_band + $partition_height + $macro_gap}]
set die_width       [snap_up [expr {$partition_x0 + 7 * $partition_pitch + $partition_width + $side_margin}] $site_width]
set die_height      [snap_up [expr {$macro_row_y + $macro_height + $north_band}] $row_height]

puts [format "Die %.3f x %.3f um, partition %.3f x %.3f um on a %.3f um pitch, column %.3f um" \
  $die_width $die_height $partition_width $partition_height $partition_pitch $column_width]

# ============================================================================
# Outline and rows
# ============================================================================

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform/openRoad/make_tracks.tcl

# Signals stop at M7, because M8 and M9 carry the supply grid alone
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Partitions and SRAM columns
# ============================================================================

# The merged buffer of column c and the group buffer of column c+1 turn
# their pinless backs to each other. The columns stand on the partitions'
# pitch unless the partitions are wider than a column plus one register
# channel. They then close up to 12 um channels, centred on the partition
# row, because no channel may be wider.
set row_centre   [expr {$partition_x0 + (7 * $partition_pitch + $partition_width) / 2}]
set column_pitch [expr {floor(1000 * min($partition_pitch, $column_width + $register_channel)) / 1000}]
set column_x0    [expr {$row_centre - (7 * $column_pitch + $column_width) / 2}]
puts [format "Columns on a %.3f um pitch" $column_pitch]

for {set channel 0} {$channel < 8} {incr channel} {
  set partition_x [expr {$partition_x0 + $channel * $partition_pitch}]
  set column_x    [expr {$column_x0 + $channel * $column_pitch}]
  place_macro -macro_name u_channel$channel -location [list $partition_x $south_band] -orientation R0 -exact
  place_macro -macro_name u_gb_sram$channel/u_macro -location [list $column_x $macro_row_y] -orientation MY
  place_macro -macro_name u_mb_sram$channel/u_macro \
    -location [list [expr {$column_x + $group_width + $register_channel}] $macro_row_y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ============================================================================
# Scan flops
# ============================================================================

# Swapped before the fences below, which hold the new instances
source $project_root/flow/finback_rlc/scan_replace.tcl

# ============================================================================
# Register channels and chain links
# ============================================================================

# Each column's read registers are fenced into the channel between its two
# SRAMs, beside the macro pins they serve. The LLR chain link of partition c
# is fenced into a box above the channel east of it, where the partition's
# LLR bus comes up, so only the 522-bit chain runs east-west in the band.
# The partition's request slice stands in the same box, so the wire to the
# request arbiter starts at a register.
set halo_x     1.08
set halo_y     0.54
set link_band  16.2
set link_width 24.0
set link_fill  0.45

proc fence {name box patterns} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        $group addInst $inst
        break
      }
    }
  }
  puts "Fence $name holds [llength [$group getInsts]] cells"
}

set core       [$block getCoreArea]
set macro_top  [[[$block findInst u_gb_sram0/u_macro] getBBox] yMax]
set link_top   [expr {$macro_top + [ord::microns_to_dbu $link_band]}]
# A link box that holds a register stage of the chain is widened to its
# fill. Every box then takes the width of the widest one: each box ends
# the chain's 523 wires from upstream and the partition's, and starts the
# 523 to downstream, whatever its cell area. After 10 iterations of run
# T10c's detailed route, 3,174 of its 3,963 violations lay over the four
# 24 um boxes without a stage (links 2 to 5, 25 um bins), and 313 over
# the two 58 um stage boxes.
set link_cells {}
for {set channel 0} {$channel < 8} {incr channel} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {![string match u_llr_link$channel/* [$inst getName]] && ![string match u_req_slice$channel/* [$inst getName]]} continue
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lappend link_cells $cell_area
  set link_width [expr {max($link_width, ceil($cell_area / ($link_fill * $link_band)))}]
}
set link_boxes {}
for {set channel 0} {$channel < 8} {incr channel} {
  set width $link_width
  puts [format "Link box %d: %.1f um2 of cells, %.1f um wide" $channel [lindex $link_cells $channel] $width]
  set partition_box [[$block findInst u_channel$channel] getBBox]
  set centre [expr {[$partition_box xMax] + [ord::microns_to_dbu [expr {$partition_gap / 2}]]}]
  set x_max  [expr {min($centre + [ord::microns_to_dbu [expr {$width / 2}]], [$core xMax])}]
  set x_min  [expr {$x_max - [ord::microns_to_dbu $width]}]
  lappend link_boxes [list $x_min $macro_top $x_max $link_top]
}

# ============================================================================
# Partition bus buffers
# ============================================================================

# Every command and request pin of a partition gets a buffer. An input's
# buffer stands in the link box, so the shared command bus runs along the
# band and drops down each channel, instead of taking a trunk across the
# partition row, where the partitions leave the top only their reserved M6
# tracks. An output's buffer stands in the channel beside its pin, because
# the partition's output cells are sized for a short wire. Setup repair
# runs without buffer removal, which would undo both. A buffer on an output
# pin is named inside the module that it drives.
proc bus_buffer {pin_name name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  set net   [$iterm getNet]
  set loads {}
  if {[$iterm isInputSignal]} {
    lappend loads [get_pins $pin_name]
  } else {
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      }
    }
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $loads \
    -buffer_name $name -net_name ${name}_net
}

set output_boxes {}
for {set channel 0} {$channel < 8} {incr channel} {
  set partition [$block findInst u_channel$channel]
  set low  1e12
  set high -1e12
  foreach mterm [[$partition getMaster] getMTerms] {
    set pin [$mterm getName]
    if {![regexp {^(cmd_data\[[0-9]+\]|cmd_valid|cmd_ready|req_data\[[0-9]+\]|req_valid|req_ready|req_accepted)$} $pin]} continue
    set iterm [$partition findITerm $pin]
    if {[$iterm isInputSignal]} {
      set name "bus_buffer${channel}_[regsub -all {[\[\]]} $pin _]"
    } else {
      set name "bus_output${channel}_[regsub -all {[\[\]]} $pin _]"
      set box  [$iterm getBBox]
      set low  [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
    bus_buffer u_channel$channel/$pin $name
  }
  set x_min [expr {[[$partition getBBox] xMax] + [ord::microns_to_dbu 0.54]}]
  lappend output_boxes [list $x_min [expr {$low - [ord::microns_to_dbu 2.7]}] \
    [expr {$x_min + [ord::microns_to_dbu 5.4]}] [expr {$high + [ord::microns_to_dbu 2.7]}]]
}

# Global placement puts the buffers in their fences
set buffer_count 0
foreach inst [$block getInsts] {
  if {[string match *bus_buffer* [$inst getName]] || [string match *bus_output* [$inst getName]]} {
    $inst setPlacementStatus NONE
    incr buffer_count
  }
}
puts "Partition bus buffers: $buffer_count"

# The fences reach the macro edges, halos included, so a repair buffer that
# lands in a halo joins the fence beside it and is legalized into its rows.
for {set channel 0} {$channel < 8} {incr channel} {
  set group_box  [[$block findInst u_gb_sram$channel/u_macro] getBBox]
  set merged_box [[$block findInst u_mb_sram$channel/u_macro] getBBox]
  fence channel$channel [list [$group_box xMax] [$group_box yMin] [$merged_box xMin] [$group_box yMax]] \
    [list "u_gb_rdreg$channel/*" "u_mb_rdreg$channel/*"]
  fence link$channel [lindex $link_boxes $channel] \
    [list "u_llr_link$channel/*" "u_req_slice$channel/*" "*bus_buffer${channel}_*"]
  fence outputs$channel [lindex $output_boxes $channel] [list "*bus_output${channel}_*"]
}

# The request arbiter is fenced into the north band beside its port. Left
# free, the placer pulls it down among the partitions, whose request buses
# then cross the partition row on the few M6 tracks it leaves to the top.
# The LLR arbiter and the command decoder stand there too, under their
# ports. Left free, they took the link band between link boxes 2 and 4
# (about 5,000 and 900 cells at run T10c's placement, against fewer than
# 400 cells in the whole north band beside the request arbiter), where
# the chain and the command bus already run. The request acceptance
# flops go there too, beside the port whose ready they sample. Left free
# between the band and the link boxes, they made global placement diverge
# (GPL-0305).
fence north [list [$core xMin] $link_top [$core xMax] [$core yMax]] \
  {u_req_arbiter/* u_llr_arbiter/* u_cmd_decoder/* partition_req_accepted*}

# ============================================================================
# Pins
# ============================================================================

source $project_root/flow/finback_rlc/pins.tcl

# ============================================================================
# Tap cells
# ============================================================================

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Rows in the register channels and between the columns are only a few
# microns long. Give any row segment that ended up without a tap one at its
# west end, because the well rule applies to every row.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    set tap [odb::dbInst_create $block $tap_master row_tap_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "Tap cells added to untapped row segments: $added"

# ============================================================================
# Column gaps
# ============================================================================

# The buses of partition c rise through the gap between columns c and c+1
# on M3, M5 and M7. Left open, the gap under link box 3 took 377 cells of
# the LLR arbiter at its top (run T9), and the detailed route left most of
# its signal violations there. The gaps' row segments are removed with
# their tap cells. Placement blockages there made the placer treat every
# fence as full (GPL-0302) and diverge (GPL-0304).
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    lappend taps $inst
  }
}
set removed_rows 0
set removed_taps 0
for {set channel 0} {$channel < 7} {incr channel} {
  set west [[$block findInst u_mb_sram$channel/u_macro] getBBox]
  set east [[$block findInst u_gb_sram[expr {$channel + 1}]/u_macro] getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$west xMax] || [$box xMax] > [$east xMin]} continue
    if {[$box yMin] < [$west yMin] || [$box yMax] > [$west yMax]} continue
    set kept {}
    foreach tap $taps {
      set tap_box [$tap getBBox]
      if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
        odb::dbInst_destroy $tap
        incr removed_taps
      } else {
        lappend kept $tap
      }
    }
    set taps $kept
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "Column gaps: $removed_rows row segments and $removed_taps tap cells removed"

# ============================================================================
# Save
# ============================================================================

write_db $build/2_floorplan.odb
report_design_area
