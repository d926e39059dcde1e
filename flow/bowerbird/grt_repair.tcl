# REPAIR ON GLOBAL-ROUTE PARASITICS
# The flow's own repairs here end in an incremental route of the nets that they and the legalizer
# touched, which had not ended after 45 minutes when the legalizer moved thousands of cells and the
# spine's M2 to M5 ran at 80 to 100% (top-grt-8 and top-grt-9). A whole second route after the repairs
# took its place, but it routes every net anew: in top-route-5 it had not converged after 55 rounds
# (250 to 500 tiles over, on pass_in and snoop_rsp_data over the west slices) where the first route
# had ended with none. The repairs now run inside an incremental route of the first route, and the
# legalizer moves only the cells that they added or resized, every other cell being LOCKED meanwhile,
# so that only their nets are routed again.
# The router reroutes the nets that each edit touches as the repairs go, and stopped on the overflow
# that those reroutes left (GRT-0232, top-grt-11), so overflow is allowed here and reported below.
grt::set_allow_congestion 1
estimate_parasitics -global_routing

set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] { dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }

# The cells of the west and east port nets stand FIRM and dont-touch in their pins' tile rows since
# the placement (port_rows.tcl), so the repairs leave them and their nets as they are. Legalized with
# the rest, they had left their heights, and the second route overflowed on M7 over the slices (287 of
# 345, top-grt-12). A cell outside its row here stops the stage.
source $::env(TOP_FLOW)/port_rows.tcl
set misses [port_row_misses $block]
if {$misses} { error "Global-route repair: $misses port cells stand outside their pins' tile rows" }
source $::env(FLOW_COMMON)/dont_touch_loads.tcl

global_route -start_incremental
repair_design_helper
repair_timing_helper -max_buffer_percent 40

# LEGALIZE
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# TOUCHED NETS
# The cells that the repairs added, resized or the legalizer moved, and the nets on them, which the
# incremental route routes again.
set touched_cells 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] 1 }
  }
}
puts "Global-route repair: $touched_cells cells added, resized or moved, on [dict size $touched_nets] nets"

# INCREMENTAL ROUTE
# Overflow stays allowed, so that the stage writes its database and congestion report either way.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(TOP_FLOW)/global_route_report.tcl
