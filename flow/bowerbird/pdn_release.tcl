# SLICE COLUMNS
# The design has no routing obstruction of its own, so every one left on M1, M2, M5 or M6 is pdn.tcl's.
set block [ord::get_db_block]
set released 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M1 M2 M5 M6}} {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
if {$released != 8} { error "expected the 8 obstructions over the slice columns, released $released" }

# SUPPLY CHECK
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }
