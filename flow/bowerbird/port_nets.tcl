# WEST AND EAST PORT NETS KEPT AS PLACED
# Each west or east port net crosses a slice on one M6 track to a cell at its pin's height. The
# repairs after global routing buffered such nets along their wires, and the legalizer moved cells
# by up to 61 um, so nets stepped over the slices' strap rows again, where the router has no
# vertical capacity, and the incremental route did not end (top-grt-8). The nets are kept from
# buffering and their cells from moving. The cells stay free to be resized: the resizer stops when a
# load it would buffer is dont-touch (RSZ-3006).
set block [ord::get_db_block]
set core [$block getCoreArea]
set kept_nets 0
set kept_cells 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk apb_clk}} continue
  lassign [$bterm getFirstPinLocation] ok px py
  if {$px > [$core xMin] && $px < [$core xMax]} continue
  set_dont_touch [get_nets [$net getName]]
  incr kept_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    $inst setPlacementStatus FIRM
    incr kept_cells
  }
}
puts "Port nets: $kept_nets west and east nets kept unbuffered, $kept_cells of their cells fixed in place."
