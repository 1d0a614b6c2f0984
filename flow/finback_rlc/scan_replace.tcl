# ----------------------------------------------------------------------------
# scan_replace.tcl
# Swap the top's flip-flops for scan flip-flops
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same threshold voltage. Both have QN only,
# so the functional netlist is unchanged. SE joins scan_en at once, and SI
# is wired when the chains are stitched after placement. The reset
# synchronizers stay plain flops because they must never shift.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced    0
set kept        {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  if {[string match u_rst_sync* $name]} {
    lappend kept $name
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set data  [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D]   connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm SE]  connect $scan_enable
  if {$out ne "NULL"} {
    [$scan_inst findITerm QN] connect $out
  }
  incr replaced
}

puts "Scan flops swapped in: $replaced, plain flops kept on synchronizers: [llength $kept]"
