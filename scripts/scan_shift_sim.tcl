# ----------------------------------------------------------------------------
# scan_shift_sim.tcl
# Netlist and macro pins of a placed database
# ----------------------------------------------------------------------------

read_db $::env(SCAN_SIM_DB)
write_verilog $::env(SCAN_SIM_NETLIST)

# Macro pins for the stub modules
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set masters [$master getName] $master
  }
}

set pins [open $::env(SCAN_SIM_MACROS) w]
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $pins "$name [$mterm getName] [$mterm getIoType]"
  }
}
close $pins
