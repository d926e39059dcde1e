# SUPPLY PINS OF DONT-TOUCH CELLS
# Run as PRE_FINAL_REPORT_TCL. global_connect leaves the supply pins of dont-touch cells unconnected,
# and the west and east port cells are dont-touch from the placement on (port_rows.tcl), which came
# after the floorplan's global_connect: the sign-off run of top-route-7's route found 889 such cells
# with VDD and VSS on no net, and could not count their current in its drop analysis. Each such cell
# is released for the connection and made dont-touch again.
set block [ord::get_db_block]
set released {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  set open 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { set open 1 }
  }
  if {!$open} continue
  $inst setDoNotTouch 0
  lappend released $inst
}
global_connect
set left 0
foreach inst $released {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr left }
  }
}
puts "Supply pins: [llength $released] dont-touch cells connected, $left supply pins still on no net."
if {$left} { error "$left supply pins of dont-touch cells are on no net after global_connect" }
