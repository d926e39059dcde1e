# REPAIR ON GLOBAL-ROUTE PARASITICS
# The flow's own repairs here end in an incremental route of the nets that they and the legalizer
# touched, which had not ended after 45 minutes (top-grt-8 and top-grt-9). The spine's M2 to M5 run at
# 80 to 100% of their capacity, and an incremental route must fit the touched nets around every other
# net as routed. So the repairs run here, and the whole design is then routed globally again, which
# converged in four rounds from the tree stage's placement.
# The router reroutes the nets that each edit touches as the repairs go, and stopped on the overflow
# that those reroutes left (GRT-0232, top-grt-11). Overflow is allowed here, and the whole route
# below settles it.
grt::set_allow_congestion 1
estimate_parasitics -global_routing

set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] { dict set placed [$inst getName] [$inst getLocation] }

# The cells of the west and east port nets stand FIRM and dont-touch in their pins' tile rows since
# the placement (port_rows.tcl), so the repairs leave them and their nets as they are. Legalized with
# the rest, they had left their heights, and the second route overflowed on M7 over the slices (287 of
# 345, top-grt-12). A cell outside its row here stops the stage.
source $::env(TOP_FLOW)/port_rows.tcl
set misses [port_row_misses $block]
if {$misses} { error "Global-route repair: $misses port cells stand outside their pins' tile rows" }
source $::env(FLOW_COMMON)/dont_touch_loads.tcl

repair_design_helper
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# TOUCHED NETS
# The cells that the repairs added or the legalizer moved, and the nets on them, are what an
# incremental route would have had to route again.
set touched_cells 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] 1 }
  }
}
puts "Global-route repair: $touched_cells cells added or moved, on [dict size $touched_nets] nets"

# SECOND GLOBAL ROUTE
# Overflow stays allowed, so that the stage writes its database and congestion report either way. The
# detailed route checks that report and refuses a global route with overflow.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(TOP_FLOW)/global_route_report.tcl
