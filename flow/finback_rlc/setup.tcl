# ----------------------------------------------------------------------------
# setup.tcl
# Libraries, corners and parasitics shared by the top stages
# ----------------------------------------------------------------------------

set project_root [file normalize [file dirname [info script]]/../..]
set platform     $::env(FLOW_HOME)/platforms/asap7
set build        $project_root/build/finback_rlc
set views        $::env(CHANNEL_VIEWS)

# ============================================================================
# Physical views
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $views/rlc_channel.lef

# ============================================================================
# Corners
# ============================================================================

# Slow corner for setup, fast for hold, typical for information. The
# fakeram views exist only at the typical corner and serve all three.
define_corners ss tt ff
source $platform/liberty_suppressions.tcl

foreach {corner process} {ss SS tt TT ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach library [list AO_${vt}_${process}_nldm_211120.lib.gz \
                          INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                          OA_${vt}_${process}_nldm_211120.lib.gz \
                          SEQ_${vt}_${process}_nldm_220123.lib \
                          SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$library
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $views/rlc_channel_$corner.lib
}

# ============================================================================
# Global routing
# ============================================================================

# The schedule, shift hold and global route stages route with the same
# settings, so that each stage times the clock and data routes that the
# next one keeps (run T10b, routed plain in the schedule: skew 234.1 ps).
proc route_globally {report} {
  # M8 and M9 carry the supply grid alone
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25

  # The command, request and LLR buses of each partition, about 660 nets from
  # its east edge, rise through the 12 um channel beside it on M3, M5 and M7,
  # which hold about 700 tracks there besides the supply straps. With a tenth
  # of them held back, the channels' top ends overflowed by about 2,000 in a
  # trial on the placement of run T4, so the vertical layers keep all their
  # tracks. Regional adjustments were not used, because this version of the
  # router turns them into an increase of capacity.
  foreach layer {M3 M5 M7} {
    set_global_routing_layer_adjustment $layer 0.0
  }

  # The control nets that cross the die in the north band (the command bus
  # to partitions 6 and 7, the llr_tready fan-out to the links) were routed
  # on M2 over 100 um and more, with 400 ps slews at their repeaters (run T9,
  # -179.3 ps before repair). The worst 5% of nets by slack are assigned to
  # the low-resistance layers (trial X5, -29.0 ps before repair).
  global_route -congestion_iterations 50 -critical_nets_percentage 5 -resistance_aware \
      -congestion_report_file $report -verbose
}
