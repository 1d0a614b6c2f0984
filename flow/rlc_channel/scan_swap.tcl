# ----------------------------------------------------------------------------
# scan_swap.tcl
# Functional flops replaced by scan flops before placement
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable and tie nets
set scan_enable [[$block findBTerm scan_en] getNet]

# SI stays at 0 until the chains are stitched after placement. The tie net is
# dont-touch so that repair does not buffer a net that stitching removes.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_inst   [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net    [odb::dbNet_create $block scan_si_tie]
[$tie_inst findITerm L] connect $tie_net

# ============================================================================
# Swap
# ============================================================================

# SDFHx1 has only QN, like DFFHQN, so D, CLK and QN carry over unchanged.
# Synchronizer stages (every flop inside rlc_sync, the reset synchronizers
# included) stay plain flops and join no chain.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![string match DFFHQN* $old_master]} continue

  set name [$inst getName]
  if {[string match *u_rst_sync* $name] || [string match *.first_stage* $name] || [string match *.sync_out* $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  regsub {^DFFHQNx[0-9]+} $old_master SDFHx1 new_master
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $new_master] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

$tie_net setDoNotTouch 1

puts "scan_swap: $swapped flops swapped to SDFHx1, $kept synchronizer flops kept"
