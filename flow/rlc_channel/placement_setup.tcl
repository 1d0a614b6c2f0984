# ----------------------------------------------------------------------------
# placement_setup.tcl
# Constraints, parasitics and cell choice for placement
# ----------------------------------------------------------------------------

foreach sdc {mode_func corner_ocv drivers interface_func} {
  read_sdc constraints/rlc_channel/$sdc.sdc
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The clock tree will run on M5, well below the platform's clock wire
# resistance.
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M6 -clock M4-M6

# The kit's list plus DFFHQx4, which has no scan twin. Scan flops and clock
# gates are placed by the flow, never by repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
