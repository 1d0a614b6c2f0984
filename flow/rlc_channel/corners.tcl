# ----------------------------------------------------------------------------
# corners.tcl
# Timing corners, Liberty and wire parasitics
# ----------------------------------------------------------------------------

# ============================================================================
# Corners
# ============================================================================

# The constraints are kept in the classes of "ICC II 4 timing setup (MCMM)",
# section "分类的约束" (constraint classes): mode files (clocks, case analysis,
# exceptions), the corner file (derates), and interface files (port delays,
# drivers, loads), read in that order for each mode and corner.
#
# Set up as in "Multi-corner timing analysis", section "Defining corners":
# every corner has its own Liberty. ss is the slow corner and ff the fast
# one, tt is informational. A stage that needs fewer corners sets the list
# before it sources this file.
if {![info exists corners]} {
  set corners {ss tt ff}
}
define_corners {*}$corners

# The kit's Liberty warns on every read about arcs from output pins.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set library_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set library_names {
  AO_%s_%s_nldm_211120.lib.gz
  INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib
}

foreach corner $corners {
  set suffix [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach name $library_names {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_[format $name $vt $suffix]
    }
  }
}
