# repairs put a new cell into the fence of the cell that it serves, wherever they place it, and legalization
# keeps members in their fence and all other cells out of every fence. each new cell therefore joins the fence
# that it stands in, or none, so that legalization leaves the repeaters of a link where the repair put them
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst fsc_fenced] ne "NULL"} continue
  if {![[$inst getMaster] isCoreAutoPlaceable] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set home NULL
  foreach fence $fences {
    lassign $fence x1 y1 x2 y2 group
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set home $group
    }
  }
  set current [$inst getGroup]
  if {$current eq "NULL" && $home eq "NULL"} continue
  if {$current ne "NULL" && $home ne "NULL" && [$current getName] eq [$home getName]} continue
  if {$current ne "NULL"} {
    $current removeInst $inst
  }
  if {$home ne "NULL"} {
    $home addInst $inst
  }
  incr moved
}
utl::info FLW 961 "$moved repair cells given the fence that they stand in"
