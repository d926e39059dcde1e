# NETS INTO DONT-TOUCH CELLS
# The resizer's repair_design splits a net's loads with a buffer and stops when a load is a dont-touch
# cell (RSZ-3006 after ODB-1211, top-route-5, on the net into an output port cell). Every signal net
# that feeds a dont-touch cell is made dont-touch as well before the repairs, so that they leave it.
set dont_touch_loads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    $net setDoNotTouch 1
    incr dont_touch_loads
  }
}
puts "Repairs: $dont_touch_loads nets into dont-touch cells made dont-touch"
