# DENSITY REPORT: cell area and pins in square bins over the spine, and the hold buffers by what they
# feed. A RUN_SCRIPT for the top's trial target, on a copy of the build:
#   make -f flow/bowerbird.mk top-trial TOP_WORK=<copy> TRIAL_SCRIPT=flow/bowerbird/density_report.tcl \
#     DENSITY_SOURCE=5_1_grt
# Reads only; writes nothing to the database.
source $::env(SCRIPTS_DIR)/load.tcl
set source [expr {[info exists ::env(DENSITY_SOURCE)] ? $::env(DENSITY_SOURCE) : "5_1_grt"}]
load_design $source.odb $source.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bin_um [expr {[info exists ::env(DENSITY_BIN)] ? $::env(DENSITY_BIN) : 5.0}]
set bin [expr {round($bin_um * $dbu)}]

# The spine lies between the west slices' east edges and the east slices' west edges.
set west 0
set east [[$block getDieArea] xMax]
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend blocks $inst
  if {[$master getName] ne "snoop_slice"} continue
  set box [$inst getBBox]
  set middle [expr {[[$block getDieArea] xMax] / 2}]
  if {[$box xMax] < $middle} { set west [expr {max($west, [$box xMax])}] } else { set east [expr {min($east, [$box xMin])}] }
}
set core [$block getCoreArea]
set y0 [$core yMin]
set y1 [$core yMax]
set columns [expr {int(ceil(double($east - $west) / $bin))}]
set rows [expr {int(ceil(double($y1 - $y0) / $bin))}]
puts [format "Density: spine x %.2f to %.2f um, y %.2f to %.2f um, bins of %.1f um (%d x %d)" \
  [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
  $bin_um $columns $rows]

proc overlap {a0 a1 b0 b1} { return [expr {max(0, min($a1, $b1) - max($a0, $b0))}] }

# Free area of each bin: the bin less the macros in it.
array set free {}
array set area {}
array set pins {}
for {set c 0} {$c < $columns} {incr c} {
  for {set r 0} {$r < $rows} {incr r} {
    set bx0 [expr {$west + $c * $bin}]
    set by0 [expr {$y0 + $r * $bin}]
    set bx1 [expr {min($bx0 + $bin, $east)}]
    set by1 [expr {min($by0 + $bin, $y1)}]
    set room [expr {double($bx1 - $bx0) * ($by1 - $by0)}]
    foreach inst $blocks {
      set box [$inst getBBox]
      set room [expr {$room - double([overlap $bx0 $bx1 [$box xMin] [$box xMax]]) * [overlap $by0 $by1 [$box yMin] [$box yMax]]}]
    }
    set free($c,$r) $room
    set area($c,$r) 0.0
    set pins($c,$r) 0
  }
}

set hold_total 0
array set hold_loads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$cx < $west || $cx >= $east || $cy < $y0 || $cy >= $y1} continue
  set c [expr {($cx - $west) / $bin}]
  set r [expr {($cy - $y0) / $bin}]
  set name [$master getName]
  if {![string match TAPCELL* $name] && ![string match *FILLER* $name] && ![string match DECAP* $name]} {
    set area($c,$r) [expr {$area($c,$r) + double([$master getWidth]) * [$master getHeight]}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr pins($c,$r)
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_total
    set kind other
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} continue
        set pin [[$load getMTerm] getName]
        set loadname [[[$load getInst] getMaster] getName]
        if {[string match hold* [[$load getInst] getName]]} { set kind "hold buffer" ; break }
        if {$pin eq "SI"} { set kind "scan input SI" } elseif {[string match SDFH* $loadname] || [string match DFF* $loadname]} { set kind "register D" } elseif {![$load isInputSignal]} { continue } else { set kind "other cell ($loadname)" }
        break
      }
      foreach bterm [[$iterm getNet] getBTerms] { set kind "output port" }
    }
    if {[string match "other cell*" $kind]} { set kind "other cell" }
    if {![info exists hold_loads($kind)]} { set hold_loads($kind) 0 }
    incr hold_loads($kind)
  }
}

# Utilization and pins by bin; bins with less than a fifth of their area free are left out.
set entries {}
set histogram [dict create]
foreach key [array names free] {
  set bin_area [expr {double($bin) * $bin}]
  if {$free($key) < 0.2 * $bin_area} continue
  set use [expr {$area($key) / $free($key)}]
  set pin_density [expr {$pins($key) / ($free($key) / $dbu / $dbu)}]
  lassign [split $key ,] c r
  lappend entries [list $c $r $use $pin_density $pins($key)]
  set step [expr {min(10, int($use * 10))}]
  dict incr histogram $step
}
puts "Density: bins by cell utilization of their free area"
foreach step [lsort -integer [dict keys $histogram]] {
  puts [format "  %3d%% to %3d%%  %4d bins" [expr {$step * 10}] [expr {$step * 10 + 10}] [dict get $histogram $step]]
}
proc bin_line {entry west y0 bin dbu} {
  lassign $entry c r use pin_density count
  return [format "  x %7.2f y %7.2f um  utilization %5.1f%%  pins %5d  (%.2f per um2)" \
    [expr {double($west + $c * $bin) / $dbu}] [expr {double($y0 + $r * $bin) / $dbu}] [expr {100 * $use}] $count $pin_density]
}
puts "Density: the 15 fullest bins (lower left corner)"
foreach entry [lrange [lsort -real -decreasing -index 2 $entries] 0 14] { puts [bin_line $entry $west $y0 $bin $dbu] }
puts "Density: the 15 bins with the most pins per free um2"
foreach entry [lrange [lsort -real -decreasing -index 3 $entries] 0 14] { puts [bin_line $entry $west $y0 $bin $dbu] }
puts "Density: $hold_total hold buffers (cells named hold*), by their first load"
foreach kind [lsort [array names hold_loads]] { puts [format "  %-20s %6d" $kind $hold_loads($kind)] }

# Map: one character a bin, north at the top; 0 to 9 for tenths of utilization, X at 100% and more,
# '#' where macros leave less than a fifth of the bin, '.' for an empty bin.
puts "Density: map of the spine (north up, west left)"
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  set line ""
  for {set c 0} {$c < $columns} {incr c} {
    if {$free($c,$r) < 0.2 * double($bin) * $bin} { append line "#"; continue }
    set use [expr {$area($c,$r) / $free($c,$r)}]
    if {$use >= 1.0} { append line "X" } elseif {$use < 0.05} { append line "." } else { append line [expr {int($use * 10)}] }
  }
  puts [format "  %7.2f  %s" [expr {double($y0 + $r * $bin) / $dbu}] $line]
}
