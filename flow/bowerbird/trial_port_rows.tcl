# TRIAL: WEST AND EAST PORTS IN CLEAR TILE ROWS, ON A CLOCKED TOP
# A TRIAL_TCL for trial_global_route.tcl: it places the west and east pins again by pins.tcl and stands
# their ports' cells in the pins' tile rows by port_rows.tcl, on a database built before either, so
# that the global route shows what the two change. The cells may overlap others here, which the global
# route does not see.
set block [ord::get_db_block]
source $::env(TOP_FLOW)/port_rows.tcl
puts "Trial: [port_row_misses $block] port cells outside their pins' tile rows before"
source $::env(TOP_FLOW)/pins.tcl
align_port_cells $block
puts "Trial: [port_row_misses $block] port cells outside their pins' tile rows after"
