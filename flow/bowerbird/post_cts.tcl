# LEAF BUFFERS
# A leaf is a tree buffer that clocks registers or clock gates. Tree buffers are found from the root
# net through buffers and inverters.
set leaves {}
set nets [lsort -unique [lmap entry $::regfile_clocks {lindex $entry 1}]]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set sinks 0
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} { incr sinks }
      }
      if {$sinks} { lappend leaves [list $inst $net] }
      lappend nets [$output getNet]
    }
  }
}
if {![llength $leaves]} { error "no leaf buffer found on the clock tree" }


# REGISTER-FILE CLOCKS ON
# Each clock pin gets a buffer of its own beside it, fed from the net that feeds the leaf buffer nearest
# to it, so the register file is clocked about one buffer ahead of the registers around it. That covers
# part of its 50 ps hold time at little cost to the read path. Hung straight on that net, two register
# files' pins slowed its branch by 60 ps.
set regfile_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach entry $::regfile_clocks {
  set pin [lindex $entry 0]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$leaf] }
  }
  lassign $best distance leaf net
  set name [regsub -all {[^A-Za-z0-9]+} "[[$pin getInst] getName]_[[$pin getMTerm] getName]" _]
  set buffer [odb::dbInst_create [ord::get_db_block] $regfile_buffer clkbuf_$name]
  set buffer_net [odb::dbNet_create [ord::get_db_block] clknet_$name]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  $buffer setLocation [expr {$x - [$regfile_buffer getWidth] / 2}] [expr {$y - [$regfile_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName]: clock buffer fed from [$net getName], ahead of [$leaf getName], [ord::dbu_to_microns $distance] um away"
}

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
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SLACK
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
