set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set slice_width [[[ord::get_db] findMaster snoop_slice] getWidth]
set spine_west [expr {[$core xMin] + $slice_width}]
set spine_east [expr {[$core xMax] - $slice_width}]

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

proc interleave {a b} {
  set mixed {}
  foreach x $a y $b { lappend mixed $x $y }
  return $mixed
}

# The scan buses are as wide as the netlist's ports, which the package sets.
set scan_width 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { set scan_width [expr {max($scan_width, $bit + 1)}] }
}
set scan_last [expr {$scan_width - 1}]

# PIN ORDER
# Groups are listed west to east on the north and south edges and south to north on the west and
# east edges. Each half of the line data sits above its column of write-buffer macros, with the
# pass-through on the outer ends, and the south edge mirrors the north. West and east groups stand
# around mid-height, where the response unit and the update router meet the spine.
set edges [dict create]
dict set edges north [list \
  pass_in_low [bus pass_in 0 287] \
  mesh_req_byte_enable [bus mesh_req_byte_enable 0 63] \
  mesh_req_data_low [bus mesh_req_data 0 255] \
  mesh_req_control [concat mesh_req_valid mesh_req_ready [bus mesh_req_header 0 127]] \
  mesh_cpl [concat mesh_cpl_valid mesh_cpl_ready [bus mesh_cpl_data 0 63]] \
  mesh_req_data_high [bus mesh_req_data 256 511] \
  pass_in_high [bus pass_in 288 575]]
dict set edges south [list \
  pass_out_low [bus pass_out 0 287] \
  mem_wr_mask [bus mem_wr_mask 0 63] \
  mem_wr_data_low [bus mem_wr_data 0 255] \
  mem_wr_control [concat mem_wr_valid mem_wr_credit [bus mem_wr_command 0 63]] \
  clock_reset {clk rst_n} \
  mem_ack [concat mem_ack_valid mem_ack_ready [bus mem_ack_data 0 31]] \
  mem_wr_data_high [bus mem_wr_data 256 511] \
  pass_out_high [bus pass_out 288 575]]
dict set edges west [list \
  snoop [concat snoop_valid snoop_credit [bus snoop_data 0 95]] \
  snoop_rsp [concat snoop_rsp_valid snoop_rsp_ready [bus snoop_rsp_header 0 95] [bus snoop_rsp_data 0 511]]]
dict set edges east [list \
  apb [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus apb_paddr 0 11] [bus apb_pwdata 0 31] \
         [bus apb_prdata 0 31] apb_pready apb_pslverr] \
  test [concat test_mode scan_enable [interleave [bus scan_in 0 $scan_last] [bus scan_out 0 $scan_last]]] \
  tracker_update [concat tracker_update_valid tracker_update_ready [bus tracker_update_data 0 63]]]

# Every signal port has exactly one place.
set listed {}
dict for {edge groups} $edges {
  foreach {group names} $groups {
    foreach name $names {
      if {[$block findBTerm $name] eq "NULL"} { error "pin order names $name, which is no port" }
      if {[dict exists $listed $name]} { error "port $name is listed twice" }
      dict set listed $name 1
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} { error "port [$bterm getName] has no place in the pin order" }
}

# FREE TRACKS
# A pin slot is a track away from the corners that meets no power strap or slice supply pin on its
# way into the spine. On the north and south edges only every other track of M5 and of M7 is a slot,
# so that two pins of one layer never stand side by side.
set corner_gap [expr {round(2.0 * $dbu)}]
set reach [expr {round(10.0 * $dbu)}]

proc layer_obstacles {block layer_name x0 y0 x1 y1} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} { error "block [$inst getName] stands in $orient" }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
          if {$orient in {R0 MX}} {
            set bx0 [expr {[$bbox xMin] + [$box xMin]}]
            set bx1 [expr {[$bbox xMin] + [$box xMax]}]
          } else {
            set bx0 [expr {[$bbox xMax] - [$box xMax]}]
            set bx1 [expr {[$bbox xMax] - [$box xMin]}]
          }
          if {$orient in {R0 MY}} {
            set by0 [expr {[$bbox yMin] + [$box yMin]}]
            set by1 [expr {[$bbox yMin] + [$box yMax]}]
          } else {
            set by0 [expr {[$bbox yMax] - [$box yMax]}]
            set by1 [expr {[$bbox yMax] - [$box yMin]}]
          }
          if {$bx1 < $x0 || $bx0 > $x1 || $by1 < $y0 || $by0 > $y1} continue
          lappend found [list $bx0 $by0 $bx1 $by1]
        }
      }
    }
  }
  return $found
}

proc free_tracks {block layer_name axis low high obstacles step} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set free {}
  set index 0
  foreach position $positions {
    incr index
    if {$index % $step || $position < $low || $position > $high} continue
    set blocked 0
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      set lo [expr {$axis eq "x" ? $bx0 : $by0}]
      set hi [expr {$axis eq "x" ? $bx1 : $by1}]
      if {$position > $lo - $clearance && $position < $hi + $clearance} { set blocked 1; break }
    }
    if {!$blocked} { lappend free [list $position $layer_name] }
  }
  return $free
}

set slots [dict create]
foreach {edge y0 y1} [list north [expr {[$core yMax] - $reach}] [$die yMax] south [$die yMin] [expr {[$core yMin] + $reach}]] {
  set free {}
  foreach layer_name {M5 M7} {
    set obstacles [layer_obstacles $block $layer_name $spine_west $y0 $spine_east $y1]
    lappend free {*}[free_tracks $block $layer_name x [expr {$spine_west + $corner_gap}] [expr {$spine_east - $corner_gap}] $obstacles 2]
  }
  dict set slots $edge [lsort -integer -index 0 $free]
}
# West and east pins also keep to the global router's clear rows. The router's tiles are 15 average
# M2 track pitches square from the die's origin. Over a slice its model gives M7 no capacity in a
# tile row that an M6 strap touches (top-route-3: 199 such tiles overflowed), so a net whose pin
# stands in another tile row than its first cell, or whose row is too full to cross on M6, overflows
# there. A pin stands only in a tile row that no M6 strap of a slice or of the spine touches between
# the die's edge and the spine's first 10 um, no more pins stand in a row than it has M6 room for,
# and port_rows.tcl puts the net's cells into that row.
source $::env(TOP_FLOW)/port_rows.tcl
set tile [grt_tile_size $block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "snoop_slice"} { lappend slices [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] }
}
if {[llength $slices] != 4} { error "pin slots: [llength $slices] slices found, 4 expected" }
foreach {edge x0 x1} [list west [$die xMin] [expr {$spine_west + $reach}] east [expr {$spine_east - $reach}] [$die xMax]] {
  set obstacles [layer_obstacles $block M6 $x0 [$die yMin] $x1 [$die yMax]]
  set blocked [dict create]
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    for {set row [expr {$by0 / $tile}]} {$row <= ($by1 - 1) / $tile} {incr row} { dict set blocked $row 1 }
  }
  set rows [dict create]
  foreach slot [free_tracks $block M6 y [expr {[$core yMin] + $corner_gap}] [expr {[$core yMax] - $corner_gap}] $obstacles 1] {
    set row [expr {[lindex $slot 0] / $tile}]
    if {![dict exists $blocked $row]} { dict lappend rows $row $slot }
  }
  # Over a slice the router also halves M6 (a transition layer above the slice's M5 obstruction), which
  # leaves four tracks in a tile row: a pin takes at most three of them. Between the slices, in the
  # channel, a row keeps its eight or nine tracks and takes up to six pins.
  set clear {}
  dict for {row tracks} $rows {
    set over_slice 0
    foreach slice $slices {
      if {($row + 1) * $tile > [lindex $slice 0] && $row * $tile < [lindex $slice 1]} { set over_slice 1 }
    }
    set most [expr {$over_slice ? 3 : 6}]
    set count [llength $tracks]
    if {$count <= $most} {
      lappend clear {*}$tracks
    } else {
      for {set pick 0} {$pick < $most} {incr pick} { lappend clear [lindex $tracks [expr {int(($pick + 0.5) * $count / $most)}]] }
    }
  }
  dict set slots $edge [lsort -integer -index 0 $clear]
}
puts [format "West and east pin slots: global-route tiles of %.3f um, %d and %d slots in clear rows" \
  [expr {$tile / double($dbu)}] [llength [dict get $slots west]] [llength [dict get $slots east]]]

# PLACE
# The groups of an edge stand centred on it, in order, with a gap between groups. On the north and
# south edges a pin takes every slot where the edge is crowded and up to every fourth where it has
# room. On the west and east edges, whose slots already stand at most three to a tile row, a pin takes
# every slot, so that the buses gather around mid-height: spread to every other slot, the east edge's
# 353 pins spanned the whole edge and drew the egress's lookup-index registers 100 um north
# (top-cts-16).
set group_gap 4
set report [open $::env(REPORTS_DIR)/pin_order.txt w]
dict for {edge groups} $edges {
  set free [dict get $slots $edge]
  set count 0
  foreach {group names} $groups { incr count [llength $names] }
  set needed [expr {$count + $group_gap * ([llength $groups] / 2 - 1)}]
  set stride [expr {$edge in {west east} ? 1 : min(4, [llength $free] / $needed)}]
  if {$stride < 1} { error "$edge edge holds [llength $free] pin slots for $needed" }
  set slot [expr {([llength $free] - $stride * $needed) / 2}]
  puts $report "$edge edge, [expr {$edge in {north south} ? {west to east} : {south to north}}], $count pins in [llength $free] slots, $stride apart"
  foreach {group names} $groups {
    set first_slot $slot
    foreach name $names {
      lassign [lindex $free $slot] position layer_name
      set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
      set at [expr {$position / double($dbu)}]
      switch $edge {
        north { place_pin -pin_name $name -layer $layer_name -location [list $at [expr {[$die yMax] / double($dbu)}]] -pin_size [list $width 0.24] -force_to_die_boundary }
        south { place_pin -pin_name $name -layer $layer_name -location [list $at [expr {[$die yMin] / double($dbu)}]] -pin_size [list $width 0.24] -force_to_die_boundary }
        west  { place_pin -pin_name $name -layer $layer_name -location [list [expr {[$die xMin] / double($dbu)}] $at] -pin_size [list 0.24 $width] -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer $layer_name -location [list [expr {[$die xMax] / double($dbu)}] $at] -pin_size [list 0.24 $width] -force_to_die_boundary }
      }
      incr slot $stride
    }
    set from [expr {[lindex $free $first_slot 0] / double($dbu)}]
    set to [expr {[lindex $free [expr {$slot - $stride}] 0] / double($dbu)}]
    puts $report [format "  %-22s %4d pins  %-26s .. %-26s %8.3f .. %8.3f um" $group [llength $names] [lindex $names 0] [lindex $names end] $from $to]
    incr slot [expr {$stride * $group_gap}]
  }
}
close $report
puts "Pin order written to $::env(REPORTS_DIR)/pin_order.txt"
