# REGISTER-FILE CLOCKS ON
# Each clock pin gets a buffer of its own beside it, fed from the net that feeds the leaf buffer nearest
# to it, so the register file is clocked about one buffer ahead of the registers around it. That covers
# part of its 50 ps hold time at little cost to the read path. Hung straight on that net, two register
# files' pins slowed its branch by 60 ps.
source $::env(FLOW_COMMON)/macro_clocks.tcl
set leaves [clock_leaves [lmap entry $::regfile_clocks {lindex $entry 1}]]
hang_macro_clocks $::regfile_clocks $leaves 0 pin

# CLOCK BALANCE
# After the register files are on the tree: hung on after the balance, they slowed one branch and the
# gated registers under it missed hold by 177 ps.
# The SDC gave the slices' clock pins a negative ideal latency for the stages before the tree.
unset_clock_latency [get_pins u_slice_*/clk]
source $::env(TOP_FLOW)/clock_balance.tcl

# TIMING REPAIR
# The constraints are read again on the built tree, so that the port budgets count from the mean
# arrival, and setup and hold are repaired at both corners.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The resizer's default cap on new buffers (a fifth of the design's cells) stopped hold repair at 10,641
# buffers with endpoints left (RSZ-0060). Of the endpoints under the margin in a trial tree, 5,054 were
# scan shift paths (QN to the next SI), 1,218 inputs held from the mean clock arrival, and 842 others.
#
# Setup is repaired first and hold after it, with the platform's hold buffers HB1xp67 to HB4xp67
# usable for the hold repair alone: with BUFx2 as its only delay cell the repair put 12,707 buffers
# into the top (top-route-6), 2,816 of them in the 6 um strip along the north edge between the
# mesh and pass-through inputs and their registers, which filled that strip's rows to the last site.
# The resizer takes the buffer with the most hold delay per area (RepairHold::findHoldBuffer).
repair_timing_helper -setup -max_buffer_percent 40
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SLACK
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
