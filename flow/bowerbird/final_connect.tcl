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

# SLIVER VIAS
# Where a slice's M7 straps end at its edge and the core grid's M7 straps begin in the channel, the
# core strap overlaps the M8 strap at the slice's edge by 30 nm, and pdngen drops a V7 array there
# whose cuts stand out of that overlap (V7.AUX.1 at sign-off, top-route-10). The core strap meets
# the next M8 strap in the channel in full, so a supply via whose cuts lie outside its own metal is
# removed.
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      set metals [dict create]
      set cuts {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        if {[$layer getType] eq "CUT"} { lappend cuts $shape } else { dict lappend metals [$layer getName] $shape }
      }
      set outside 0
      foreach cut $cuts {
        dict for {layer_name shapes} $metals {
          set inside 0
          foreach metal $shapes {
            if {[$cut xMin] >= [$metal xMin] && [$cut xMax] <= [$metal xMax] &&
                [$cut yMin] >= [$metal yMin] && [$cut yMax] <= [$metal yMax]} { set inside 1 }
          }
          if {!$inside} { set outside 1 }
        }
      }
      if {!$outside} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "Sliver vias: $removed supply vias with cuts outside their metal removed."

# SLVT SWAP
# Each cell named in TOP_VT_SWAP takes the SLVT master of its own footprint, which has the LVT master's
# pins and shapes, so no wire moves. It is for a driver whose routed slew is over its limit by a
# fraction of a picosecond, where a larger cell would mean another route.
if {[info exists ::env(TOP_VT_SWAP)] && [string trim $::env(TOP_VT_SWAP)] ne ""} {
  set slvt_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) *_SL_1x_*.lef]
  if {$slvt_lef eq ""} { error "TOP_VT_SWAP needs the SLVT LEF among ADDITIONAL_LEFS (ASAP7_USE_VT with SLVT)" }
  read_lef -library $slvt_lef
  foreach name $::env(TOP_VT_SWAP) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "TOP_VT_SWAP: no cell $name" }
    set lvt_name [[$inst getMaster] getName]
    if {![regsub {_L$} $lvt_name _SL slvt_name]} { error "TOP_VT_SWAP: $name is a $lvt_name, not an LVT cell" }
    set master [[ord::get_db] findMaster $slvt_name]
    if {$master eq "NULL"} { error "TOP_VT_SWAP: no master $slvt_name" }
    $inst swapMaster $master
    puts "SLVT swap: $name from $lvt_name to $slvt_name"
  }
}
