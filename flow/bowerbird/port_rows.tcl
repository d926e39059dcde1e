# PORT ROWS
# Over a slice the top routes only on M6 across and M7 up and down, and the global router's model gives
# M7 no capacity in a tile row that one of the slice's M6 straps touches (top-route-3). A west or east
# port net therefore crosses its slice in one tile row, and its cells must stand in that row: pins.tcl
# puts each pin in a row that no strap touches, and align_port_cells stands the cells of its net there.

# The router's tile: 15 average track pitches of M2, its layer for the tiles' size, counted from the
# die's origin (top-route-3's congestion report: tiles of 0.570 um from 0).
proc grt_tile_size {block} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M2]]
  set ys [$grid getGridY]
  if {[llength $ys] < 2} { error "M2 has no horizontal tracks" }
  return [expr {15 * (([lindex $ys end] - [lindex $ys 0]) / ([llength $ys] - 1))}]
}

# The movable cells on each west and east port net, with the pin's height and edge.
# Clock ports are left to the tree.
proc port_row_cells {block} {
  set core [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} continue
    lassign [$bterm getFirstPinLocation] ok px py
    if {!$ok || ($px > [$core xMin] && $px < [$core xMax])} continue
    set cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {LOCKED COVER}} continue
      lappend cells $inst
    }
    lappend found [list $net [expr {$px <= [$core xMin] ? "west" : "east"}] $py $cells]
  }
  return $found
}

# Each cell of a west or east port net goes into a placement row that lies wholly inside its pin's tile
# row, the one nearest the pin, at the end of the row segment on the spine's nearer edge, beside the
# port cells already there and clear of the row's fixed end caps and taps. The cells stay FIRM, so that
# no legalization moves them out of the row, and they and their port nets are marked dont-touch, so
# that no repair puts a buffer on the nets elsewhere or widens a cell into its neighbour. Their sizes
# are the placement's repair's. A net whose cells fit in no such row within 10 um of the segment's end
# stops the flow.
proc align_port_cells {block} {
  set tile [grt_tile_size $block]
  set reach [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
  # The westmost and eastmost segment of each placement row.
  set ends [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set entry [list [$box xMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
    foreach edge {west east} {
      if {![dict exists $ends $edge $y]} {
        dict set ends $edge $y $entry
      } elseif {$edge eq "west" && [$box xMin] < [lindex [dict get $ends $edge $y] 0]} {
        dict set ends $edge $y $entry
      } elseif {$edge eq "east" && [$box xMax] > [lindex [dict get $ends $edge $y] 1]} {
        dict set ends $edge $y $entry
      }
    }
  }
  # Fixed cells by row.
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set cursor [dict create]
  set aligned 0
  set nets 0
  foreach item [port_row_cells $block] {
    lassign $item net edge py cells
    if {![llength $cells]} continue
    set low [expr {($py / $tile) * $tile}]
    set high [expr {$low + $tile}]
    set candidates {}
    dict for {y entry} [dict get $ends $edge] {
      if {$y < $low || [lindex $entry 2] > $high} continue
      lappend candidates [list [expr {abs(($y + [lindex $entry 2]) / 2 - $py)}] $y]
    }
    if {![llength $candidates]} { error "port net [$net getName]: its tile row at [expr {$low / 1000.0}] um holds no whole placement row" }
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      set placed 0
      foreach candidate [lsort -integer -index 0 $candidates] {
        set y [lindex $candidate 1]
        lassign [dict get $ends $edge $y] x0 x1 y1 site orient
        set blocked [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]
        set at [expr {[dict exists $cursor $edge $y] ? [dict get $cursor $edge $y] : ($edge eq "west" ? $x0 : $x1)}]
        set x [expr {$edge eq "west" ? $at : $at - $width}]
        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
        set moved 1
        while {$moved} {
          set moved 0
          foreach span $blocked {
            lassign $span bx0 bx1
            if {$x < $bx1 && $x + $width > $bx0} {
              if {$edge eq "west"} {
                set x [expr {$x0 + (($bx1 - $x0 + $site - 1) / $site) * $site}]
              } else {
                set x [expr {$x0 + (($bx0 - $width - $x0) / $site) * $site}]
              }
              set moved 1
            }
          }
        }
        if {$x < $x0 || $x + $width > $x1} continue
        if {($edge eq "west" && $x + $width - $x0 > $reach) || ($edge eq "east" && $x1 - $x > $reach)} continue
        dict set cursor $edge $y [expr {$edge eq "west" ? $x + $width : $x}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set placed 1
        break
      }
      if {!$placed} { error "port net [$net getName]: no room for [$inst getName] within 10 um of the $edge end of its tile row" }
      incr aligned
    }
    $net setDoNotTouch 1
    incr nets
  }
  puts [format "Port rows: %d cells of %d west and east port nets FIRM in their pins' tile rows (tiles of %.3f um)" \
    $aligned $nets [expr {$tile / double([$block getDbUnitsPerMicron])}]]
  port_chain_buffers $block
  return $aligned
}

# The cells of those nets that stand outside their pins' tile rows; none is expected.
proc port_row_misses {block} {
  set tile [grt_tile_size $block]
  set misses 0
  foreach item [port_row_cells $block] {
    lassign $item net edge py cells
    set low [expr {($py / $tile) * $tile}]
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box yMin] < $low || [$box yMax] > $low + $tile} { incr misses }
    }
  }
  return $misses
}

# BUFFERS BEHIND THE PORT CELLS
# The placement's repair puts a buffer at the pin end of a long port net, and that buffer becomes the
# net's port cell, while the port's first buffer stays where the global placement put it. In
# top-route-4 that left snoop_rsp_data[303]'s first buffer on the spine's east side, 63 um from its
# port cell and its load, and the path ran there and back (-241 ps). A buffer or inverter that a port
# cell alone drives, or that alone drives a port cell, is moved onto the port cell for the legalizer
# to settle nearby.
proc port_chain_buffers {block} {
  set moved 0
  foreach item [port_row_cells $block] {
    foreach cell [lindex $item 3] {
      lassign [$cell getLocation] x y
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set others {}
        foreach other [$net getITerms] { if {[$other getInst] ne $cell} { lappend others $other } }
        if {[llength $others] != 1 || [llength [$net getBTerms]]} continue
        set inst [[lindex $others 0] getInst]
        if {[$inst isFixed] || [$inst isDoNotTouch] || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "Port rows: $moved buffers behind or ahead of port cells moved onto them"
  return $moved
}
