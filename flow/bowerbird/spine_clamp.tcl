# CELLS INTO THE SPINE
# Rows stand only in the spine. Global placement leaves some cells beside it, over the slices and in the
# channels between them, and the resizer puts buffers on the west and east port nets along their wires
# across the slices; the legalizer looks for a row only within its window, and in one run a port
# register 24.6 um east of the spine found none (DPL-0036, top-place-4). Every movable cell outside
# the spine is moved here onto the spine's nearer edge, at the same height, before legalization.
set block [ord::get_db_block]
set rows [$block getRows]
set spine_west [[[lindex $rows 0] getBBox] xMin]
set spine_east [[[lindex $rows 0] getBBox] xMax]
foreach row $rows {
  set box [$row getBBox]
  set spine_west [expr {min($spine_west, [$box xMin])}]
  set spine_east [expr {max($spine_east, [$box xMax])}]
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {$x < $spine_west} {
    $inst setLocation $spine_west $y
    incr moved
  } elseif {$x + $width > $spine_east} {
    $inst setLocation [expr {$spine_east - $width}] $y
    incr moved
  }
}
puts "Spine: $moved cells moved onto the spine's edges before legalization."
