# ----------------------------------------------------------------------------
# pdn.tcl
# Partition power grid ending on M6 straps
# ----------------------------------------------------------------------------

read_db build/rlc_channel/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap positions
# ============================================================================

# The M6 straps sit midway between the reserved bands that the floorplan
# left for the top, one VDD and VSS pair in each gap. pdngen counts the
# offset from the core edge to the centre of the first strap.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]

set band_pitch [expr {double([lindex $bands 1 0] - [lindex $bands 0 0]) / $dbu}]
set gap_centre [expr {double([lindex $bands 0 1] + [lindex $bands 1 0]) / 2 / $dbu}]

set m6_width   0.288
set m6_spacing 0.096
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m6_offset  [expr {$gap_centre - ($m6_width + $m6_spacing) / 2 - $core_bottom}]

# ============================================================================
# Grid
# ============================================================================

# The straps on M6 are the partition's supply pins, which the top joins
# from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $band_pitch -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

source flow/rlc_channel/supply_check.tcl

write_db build/rlc_channel/3_pdn.odb
