# PORT CELLS IN THEIR PINS' ROWS
# The cells of each west and east port net stand in its pin's tile row of the global router, FIRM and
# dont-touch from here on (port_rows.tcl). Before this, each cell was only moved to its pin's height
# and legalized with the rest: after the tree stage 524 of 927 stood in another tile row than their
# pins, and the first global route overflowed on 208 tiles over the west slices (top-route-3).
source $::env(TOP_FLOW)/spine_clamp.tcl
source $::env(TOP_FLOW)/port_rows.tcl
align_port_cells [ord::get_db_block]
