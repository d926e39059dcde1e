# TRIAL: PORT CELLS AT THEIR PINS' HEIGHTS (top-grt-4 in runs/top_global_route.rst)
# Not part of the flow. Run as PRE_DETAIL_PLACE_TCL in place of spine_clamp.tcl, from the resized
# placement, on a copy of the results outside the stages:
#   make -f $FLOW_HOME/Makefile ... RESULTS_DIR=<copy> PRE_DETAIL_PLACE_TCL=<this file> \
#     do-3_5_place_dp do-3_place do-3_place.sdc do-cts do-5_1_grt
# It did not change the global route's overflow much, so the flow keeps spine_clamp.tcl alone.
source $::env(TOP_FLOW)/spine_clamp.tcl
set block [ord::get_db_block]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core [$block getCoreArea]
# Each cell on a west or east port net stands at its pin's height, on the spine's nearer edge.
set aligned 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lassign [$bterm getFirstPinLocation] ok px py
  if {$px > [$core xMin] && $px < [$core xMax]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set y [expr {[$core yMin] + int(round(double($py - [$core yMin]) / $row_height - 0.5)) * $row_height}]
    set width [[$inst getMaster] getWidth]
    set x [expr {$px < [$core xMin] ? $spine_west : $spine_east - $width}]
    $inst setLocation $x $y
    incr aligned
  }
}
puts "Trial: $aligned port cells of the west and east edges stand at their pins' heights."
