# BUMP FEED POINTS
# Each rail's bumps stand 50 um apart in both directions, and the two rails alternate up each column
# 25 um apart, so that both rails have the same count of bumps and the array is centred on the die.
# A bump feeds the grid at every M9 strap of its net under its 16 um pad. The points go to sign-off's
# [power] sources.
read_db $::env(RESULTS_DIR)/$::env(TOP_BUMPS_SOURCE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {50 * $dbu}]
set pad [expr {16 * $dbu}]
set columns [expr {([$die dx] - $pad) / $pitch + 1}]
set rows [expr {([$die dy] - $pad) / ($pitch / 2) + 1}]
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch / 2) / 2}]

set sources [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $sources "# Written by flow/bowerbird/bumps.tcl (make top-bumps) from $::env(TOP_BUMPS_SOURCE).odb."
foreach net {VDD VSS} start [list $first_y [expr {$first_y + $pitch / 2}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps $box }
    }
  }
  set bumps 0
  set lines {}
  for {set y $start} {$y + $pad / 2 <= [$die yMax]} {incr y $pitch} {
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$first_x + $column * $pitch}]
      set under 0
      foreach box $straps {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {abs($centre - $x) > $pad / 2 || [$box yMin] > $y || [$box yMax] < $y} continue
        lappend points [format {["M9", %.3f, %.3f]} [expr {$centre / double($dbu)}] [expr {$y / double($dbu)}]]
        incr under
      }
      if {!$under} { error "no M9 strap of $net under the bump at [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um" }
      incr bumps
    }
    lappend lines "  [join $points {, }],"
  }
  puts $sources "sources.$net = \["
  puts $sources [join $lines "\n"]
  puts $sources "\]"
  puts "$net: $bumps bumps"
}
close $sources
