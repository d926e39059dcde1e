read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set work $::env(IR_WORK)
set supply 0.7
set limit $::env(IR_LIMIT)
set failures 0
set label [expr {[info exists ::env(IR_LABEL)] ? $::env(IR_LABEL) : "BIST IR"}]

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# INSTANCE POWER
# Every instance gets the power that power.tcl wrote. No Liberty is read in this session: with Liberty
# loaded, the solver counted each cell's own power besides the one set here, and the drop doubled.
# Names keep the database's escapes, so each line is split at its last space, not read as a list.
set file [open $work/instances.txt]
set count 0
while {[gets $file line] >= 0} {
  set at [string last " " $line]
  set_pdnsim_inst_power -inst [string range $line 0 [expr {$at - 1}]] -power [string range $line [expr {$at + 1}] end]
  incr count
}
close $file
if {!$count} { fail "no instance power in $work/instances.txt" }

# LAYER RESISTANCE
# The kit's technology gives M8 and M9 no resistance, which stops the solver. Both are taken at
# M7's sheet resistance, above the extraction rules' figures for them.
set tech [ord::get_db_tech]
set m7_ohms [[$tech findLayer M7] getResistance]
if {$m7_ohms <= 0} { fail "M7 has no resistance in the database" }
foreach layer_name {M8 M9} { [$tech findLayer $layer_name] setResistance $m7_ohms }

# SUPPLY POINTS
set points [dict create]
set file [open $::env(IR_SOURCES)]
while {[gets $file line] >= 0} {
  lassign $line net_name layer x y
  dict lappend points $net_name [list $layer $x $y]
}
close $file
foreach net_name [dict keys $points] {
  if {$net_name ni {VDD VSS}} { fail "supply points are given for $net_name, which is not a rail of this check" }
}

# SOURCES
# A net with supply points is fed at them, each a square of the strap's width, as sign-off feeds it.
# The solver ties a source that covers no node to the nearest node on the net's top layer, wherever
# that is, so every point must lie on a strap of its own net on that layer. A net without supply
# points is fed over its own block pins, as sign-off feeds it then.
set dbu [$block getDbUnitsPerMicron]
set feeds [dict create]
foreach net_name {VDD VSS} volts [list $supply 0] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "[$block getName] has no net $net_name"
    continue
  }
  set pins {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] { lappend pins $box }
    }
  }

  if {![dict exists $points $net_name]} {
    set layers {}
    foreach box $pins {
      if {[[$box getTechLayer] getName] ni $layers} { lappend layers [[$box getTechLayer] getName] }
    }
    if {![llength $pins]} { fail "$net_name has no block pin to feed it" }
    if {[llength $layers] > 1} { fail "$net_name has block pins on [join $layers {, }], where sign-off feeds only the highest" }
    puts "$net_name fed over its [llength $pins] block pin shapes on [join $layers {, }]"
    dict set feeds $net_name {}
    continue
  }

  set top ""
  set wires $pins
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend wires $box
      if {$top eq "" || [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} { set top [$box getTechLayer] }
    }
  }
  if {$top eq ""} {
    fail "$net_name has no wire to feed"
    continue
  }
  set layer [$top getName]
  set others [lsort -unique [lmap point [dict get $points $net_name] { lindex $point 0 }]]
  if {$others ne [list $layer]} {
    fail "$net_name: supply points on [join $others {, }], but the solver feeds only the net's top layer, $layer"
    continue
  }
  set sources [open $work/$net_name.vsrc w]
  set off {}
  foreach point [dict get $points $net_name] {
    lassign $point - x y
    set at_x [expr {round($x * $dbu)}]
    set at_y [expr {round($y * $dbu)}]
    set width 0
    foreach box $wires {
      if {[[$box getTechLayer] getName] ne $layer} continue
      if {$at_x < [$box xMin] || $at_x > [$box xMax] || $at_y < [$box yMin] || $at_y > [$box yMax]} continue
      set width [expr {min([$box getDX], [$box getDY])}]
      break
    }
    if {!$width} {
      lappend off "($x, $y)"
      continue
    }
    puts $sources [format "%.3f,%.3f,%.3f,%g" $x $y [expr {double($width) / $dbu}] $volts]
  }
  close $sources
  set count [llength [dict get $points $net_name]]
  if {[llength $off]} {
    fail "$net_name: [llength $off] of its $count supply points lie on no $layer wire of $net_name, first at [lindex $off 0]"
    continue
  }
  puts "$net_name fed at its $count supply points on $layer"
  dict set feeds $net_name [list -vsrc $work/$net_name.vsrc]
}
if {$failures} { exit 1 }

# DROP
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} ideal [list $supply 0] {
  analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv -enable_em -em_outfile $work/$net_name.current.csv \
    {*}[dict get $feeds $net_name]
  set file [open $work/$net_name.voltage.csv]
  gets $file
  set worst -1
  set where ""
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $ideal)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
  }
  close $file
  if {$worst < 0} {
    fail "$net_name: analyze_power_grid wrote no voltages"
    continue
  }
  set share [expr {100.0 * $worst / $supply}]
  set line [format "%s: worst drop %.2f mV, %.3f%% of %.1f V, at %s" $net_name [expr {1e3 * $worst}] $share $supply [join $where { }]]
  if {$share > $limit} {
    fail "$line, over the limit of $limit%"
  } else {
    puts "$line, within $limit%"
  }
}

if {$failures} {
  puts "$label FAIL: [$block getName]"
  exit 1
}
puts "$label PASS: [$block getName]"
