# ----------------------------------------------------------------------------
# fences.tcl
# Lift and restore the register channel fences
# ----------------------------------------------------------------------------

# The resizer and the tree builder find no legal site beside a fenced pin,
# so the fences are lifted while they insert cells and set again before
# legalization. Each fence then also takes every unfenced cell that landed
# inside it, so repair and clock buffers stay beside the registers they
# serve and are not pushed out by the legalizer.

proc lift_fences {} {
  set block  [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set box     [lindex [$region getBoundaries] 0]
    set members {}
    foreach inst [$group getInsts] {
      lappend members [$inst getName]
      $group removeInst $inst
      $region removeInst $inst
    }
    lappend fences [list [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $fences
}

proc restore_fences {fences} {
  set block  [ord::get_db_block]
  set joined 0
  foreach fence $fences {
    lassign $fence name box members
    lassign $box x_min y_min x_max y_max
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    # A member may have been removed by repair
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst ne "NULL"} {
        $region addInst $inst
        $group addInst $inst
      }
    }
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        $region addInst $inst
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "Cells that joined a fence: $joined"
}
