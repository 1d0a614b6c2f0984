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
  set block    [ord::get_db_block]
  set joined   0
  set returned 0
  foreach fence $fences {
    lassign $fence name box members
    lassign $box x_min y_min x_max y_max
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    # A member may have been removed by repair. One that repair moved out
    # of its box goes back to the nearest point inside: the legalizer's
    # search starts at the cell and finds nothing from outside the region,
    # and its fallback then stopped on the box's corner (DPL-0017, run T20,
    # a link 3 cell 0.18 um left of its box).
    set moved 0
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst eq "NULL"} continue
      $region addInst $inst
      $group addInst $inst
      if {[$inst isFixed]} continue
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set inside_x [expr {min(max($x, $x_min), $x_max - [$master getWidth])}]
      set inside_y [expr {min(max($y, $y_min), $y_max - [$master getHeight])}]
      if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr moved
      }
    }
    incr returned $moved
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
  puts "Members moved back into their fence: $returned"
}
