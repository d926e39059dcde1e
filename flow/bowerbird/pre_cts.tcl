# REGISTER-FILE AND SLICE CLOCKS OFF
# The tree builder would put the nine register files and the four slices on a macro tree of their own,
# balanced apart from the registers around them, and the clock gates with them. Their clock pins leave
# the clock here. post_cts.tcl hangs the register files one buffer ahead of the registers around them,
# and clock_balance.tcl hangs each slice ahead of them by the slice's own clock latency.
set ::regfile_clocks {}
set ::slice_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      lappend ::regfile_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  } elseif {$master eq "snoop_slice"} {
    set iterm [$inst findITerm clk]
    lappend ::slice_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
if {[llength $::regfile_clocks] != 18} { error "expected 18 register-file clock pins, found [llength $::regfile_clocks]" }
if {[llength $::slice_clocks] != 4} { error "expected 4 slice clock pins, found [llength $::slice_clocks]" }
puts "Clock tree: [llength $::regfile_clocks] register-file and [llength $::slice_clocks] slice clock pins taken off the clock."
