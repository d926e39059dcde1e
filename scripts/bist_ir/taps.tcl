read_db $::env(IR_DATABASE)
set work $::env(IR_WORK)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# A tap is a small block with one supply pin on the block's pin layer, centred on a via of the top.
proc block_tap_master {net_name layer} {
  set db [ord::get_db]
  set name block_tap_${net_name}
  set master [$db findMaster $name]
  if {$master ne "NULL"} { return $master }
  set library [$db findLib block_taps]
  if {$library eq "NULL"} { set library [odb::dbLib_create $db block_taps [ord::get_db_tech]] }
  set master [odb::dbMaster_create $library $name]
  $master setWidth 100
  $master setHeight 100
  $master setType BLOCK
  set sig_type [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
  set mterm [odb::dbMTerm_create $master $net_name INOUT $sig_type]
  set mpin [odb::dbMPin_create $mterm]
  odb::dbBox_create $mpin $layer 0 0 100 100
  $master setFrozen
  return $master
}

# Block coordinates in um to the top's database units, for the orientations a block is placed in.
proc block_to_top {inst x y} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  switch [$inst getOrient] {
    R0   { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MY   { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
    MX   { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
  }
  error "[$inst getName] is placed [$inst getOrient], which the block current does not map"
}

proc spread_block_current {inst watts path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[catch {open $path} file]} {
    fail "$name: no block current $path"
    return
  }
  set points [dict create]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 5} {
      fail "$name: cannot read '$line' in $path"
      continue
    }
    lassign $line net_name layer x y amps
    dict lappend points $net_name [list $layer $x [expr {$y + $::block_shift}] $amps]
  }
  close $file

  foreach net_name {VDD VSS} {
    if {![dict exists $points $net_name]} {
      fail "$name: no current of $net_name in $path"
      continue
    }
    set net [$block findNet $net_name]
    set layer_name [lindex [dict get $points $net_name] 0 0]
    set layer [$tech findLayer $layer_name]

    # PINS
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne $layer_name} continue
          set corners [concat [block_to_top $inst [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]]] \
            [block_to_top $inst [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]]
          lassign $corners x0 y0 x1 y1
          lappend pins [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
      }
    }
    if {![llength $pins]} {
      fail "$name has no $net_name pin on $layer_name"
      continue
    }

    # TOP VIAS ONTO THE PINS
    set landings [dict create]
    foreach swire [$net getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia]} continue
        set definition [$via getTechVia]
        if {$definition eq "NULL"} { set definition [$via getBlockVia] }
        if {[[$definition getBottomLayer] getName] ne $layer_name} continue
        set x [expr {([$via xMin] + [$via xMax]) / 2}]
        set y [expr {([$via yMin] + [$via yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            dict set landings "$x $y" $pin
            break
          }
        }
      }
    }
    if {![dict size $landings]} {
      fail "$name: no via of the top meets its $net_name pins"
      continue
    }

    # SHARES
    set share [dict create]
    set total 0.0
    set off 0
    foreach point [dict get $points $net_name] {
      lassign $point - x y amps
      lassign [block_to_top $inst $x $y] at_x at_y
      set best ""
      set best_distance 0
      dict for {landing pin} $landings {
        lassign $pin x0 y0 x1 y1
        if {$at_x < $x0 || $at_x > $x1 || $at_y < $y0 || $at_y > $y1} continue
        lassign $landing landing_x landing_y
        set distance [expr {abs($landing_x - $at_x) + abs($landing_y - $at_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $landing
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        incr off
        continue
      }
      if {![dict exists $share $best]} { dict set share $best 0.0 }
      dict set share $best [expr {[dict get $share $best] + $amps}]
      set total [expr {$total + $amps}]
    }
    if {$off} {
      fail "$name: $off of the block's $net_name vias lie under no pin that a via of the top meets"
      continue
    }
    if {$total <= 0} {
      fail "$name: the block's solution carries no current on $net_name"
      continue
    }

    # TAPS
    set master [block_tap_master $net_name $layer]
    set count 0
    dict for {landing amps} $share {
      lassign $landing x y
      set tap [odb::dbInst_create $block $master "block_tap_${net_name}_${name}_$count"]
      $tap setLocation [expr {$x - 50}] [expr {$y - 50}]
      $tap setPlacementStatus FIRM
      [$tap findITerm $net_name] connect $net
      puts $::powers "[$tap getName] [expr {$watts * $amps / $total}]"
      incr count
    }
    puts [format "%s: %.3f mW on %s enters at %d of the top's %d vias onto its pins" $name [expr {1e3 * $watts}] \
      $net_name $count [dict size $landings]]
  }
}

# BLOCK CURRENT
# The solver takes a hardened block's current at one node at the centre of each of its supply pins,
# which crowds it onto the top's straps over the block's middle. Each block instance therefore
# draws nothing itself. Its current enters the top's grid through a tap at each of the top's vias
# onto its pins, and each via takes the current that the block's own solution passes down through
# the block's vias nearest it on the same pin. The taps are written to the database, since the
# solver crashes on cells created in its own session.
set block [ord::get_db_block]
set block_shift [expr {[info exists ::env(IR_BLOCK_SHIFT)] ? $::env(IR_BLOCK_SHIFT) : 0}]
puts "Block vias taken at their own places (shift $block_shift um in y)"
set block_current [dict create]
foreach entry $::env(IR_BLOCK_CURRENT) {
  lassign [split $entry =] master_name path
  dict set block_current $master_name $path
}
file rename -force $work/instances.txt $work/instances_blocks.txt
set file [open $work/instances_blocks.txt]
set powers [open $work/instances.txt w]
set spread 0
while {[gets $file line] >= 0} {
  set at [string last " " $line]
  set inst [$block findInst [string range $line 0 [expr {$at - 1}]]]
  if {$inst eq "NULL" || ![dict exists $block_current [[$inst getMaster] getName]]} {
    puts $powers $line
    continue
  }
  spread_block_current $inst [string range $line [expr {$at + 1}] end] [dict get $block_current [[$inst getMaster] getName]]
  incr spread
}
close $file
close $powers
if {!$spread} { fail "no instance of [join [dict keys $block_current] {, }] has power" }
if {$failures} { exit 1 }
write_db $work/design.odb
