# ----------------------------------------------------------------------------
# abstract.tcl
# Partition LEF and one corner's Liberty for the top
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded every view would get
# the slow corner's clock-to-output.
set corner  $::env(ABSTRACT_CORNER)
set corners [list $corner]
source flow/rlc_channel/corners.tcl

read_db $::env(ABSTRACT_SOURCE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir build/rlc_channel/abstract

# ============================================================================
# Timing view
# ============================================================================

# A routed source brings its tree and its SPEF, so the clock arcs of the
# view hold the partition's own insertion.
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}

# The views come from constraints without set_driving_cell, which
# write_timing_model would otherwise count into every arc.
foreach sdc {mode_func corner_ocv interface_func} {
  read_sdc constraints/rlc_channel/$sdc.sdc
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The clock tree will run on M5, well below the platform's clock wire
# resistance.
set_wire_rc -clock -layer M5

set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr placed
  }
}

# A floorplan has no placed logic, so it yields the LEF only.
if {$placed > 0} {
  if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(ABSTRACT_SPEF)
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name rlc_channel_$corner -cell_name rlc_channel \
    build/rlc_channel/abstract/rlc_channel_$corner.lib
  puts "abstract: wrote rlc_channel_$corner.lib from $::env(ABSTRACT_SOURCE)"
} else {
  puts "abstract: $::env(ABSTRACT_SOURCE) has no placed logic, no timing view written"
}

# The LEF is the same at every corner and comes from the ss session.
if {$corner ne "ss"} {
  exit
}

# ============================================================================
# LEF
# ============================================================================

# The partition owns M1 to M5 over its whole area and M6 outside the bands
# that the floorplan reserved. The session's obstructions are turned into
# that picture before the LEF is written, and nothing is saved.
set m6    [[ord::get_db_tech] findLayer M6]
set die   [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
  odb::dbObstruction_destroy $obstruction
}
set bands [lsort -integer -index 0 $bands]

foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

set y_low [$die yMin]
foreach band $bands {
  lassign $band band_bottom band_top
  odb::dbObstruction_create $block $m6 [$die xMin] $y_low [$die xMax] $band_bottom
  set y_low $band_top
}
odb::dbObstruction_create $block $m6 [$die xMin] $y_low [$die xMax] [$die yMax]

write_abstract_lef build/rlc_channel/abstract/rlc_channel.lef
puts "abstract: wrote rlc_channel.lef with [llength $bands] free M6 bands"
