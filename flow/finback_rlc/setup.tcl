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
