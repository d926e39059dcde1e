set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc find_master_insts {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

# SLICES
# The slices fill the core's four corners. West slices are unmirrored and east slices mirrored (MY),
# so every slice's pins face the spine, and the plain channel runs between north and south pairs.
set slice_insts [find_master_insts $block snoop_slice]
if {[llength $slice_insts] != 4} { error "expected 4 snoop_slice instances, found [llength $slice_insts]" }
set slice_master [[lindex $slice_insts 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set slice_height_dbu [$slice_master getHeight]
foreach inst $slice_insts {
  set name [$inst getName]
  if {![regexp {^u_slice_(n|s)(w|e)$} $name -> level side]} { error "slice $name has no place in the floorplan" }
  if {$side eq "w"} {
    set x [expr {[$core xMin] / double($dbu)}]
    set orient R0
  } else {
    set x [expr {[$core xMax] / double($dbu) - $slice_width}]
    set orient MY
  }
  if {$level eq "n"} {
    # A whole number of M4 pitches above the south slices, so that both pairs' pins lie on the M4
    # tracks that tracks.tcl set for the south pair.
    set pitch [expr {round(0.048 * $dbu)}]
    set rise [expr {[$core yMax] - $slice_height_dbu - [$core yMin]}]
    set y [expr {([$core yMin] + $rise / $pitch * $pitch) / double($dbu)}]
  } else {
    set y [expr {[$core yMin] / double($dbu)}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts "Slice $name at ($x, $y), $orient"
}

# WRITE-BUFFER MACROS
# Two columns face each other across a channel at the spine's centre line, at mid-height. Data
# columns 0 to 3 stand in the west column, mirrored so that their pins face east, and columns 4 to 7
# in the east column, so that each half of the line data runs straight down from its half of the
# north edge. The byte-enable macro closes the west column.
set regfile_insts [find_master_insts $block fakeregfile_128x64]
if {[llength $regfile_insts] != 9} { error "expected 9 fakeregfile_128x64 instances, found [llength $regfile_insts]" }
set west_column {}
set east_column {}
set enable_inst {}
foreach inst $regfile_insts {
  set name [$inst getName]
  if {[regexp {enable} $name]} {
    set enable_inst $inst
  } elseif {[regexp {data_column\\?\[(\d+)\\?\]} $name -> column]} {
    if {$column < 4} { lappend west_column [list $column $inst] } else { lappend east_column [list $column $inst] }
  } else {
    error "write-buffer macro $name is neither a data column nor the byte-enable column"
  }
}
if {$enable_inst eq "" || [llength $west_column] != 4 || [llength $east_column] != 4} {
  error "write-buffer macros do not split into 4 + 4 data columns and one byte-enable column"
}
set west_column [concat [lmap pair [lsort -integer -index 0 $west_column] {lindex $pair 1}] [list $enable_inst]]
set east_column [lmap pair [lsort -integer -index 0 $east_column] {lindex $pair 1}]

set regfile_master [[lindex $regfile_insts 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set regfile_gap 1.08
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set half_channel [expr {$::env(REGFILE_CHANNEL) / 2.0}]

foreach column [list $west_column $east_column] side {west east} {
  set count [llength $column]
  set stack [expr {$count * $regfile_height + ($count - 1) * $regfile_gap}]
  set y [expr {$centre_y + $stack / 2.0 - $regfile_height}]
  if {$side eq "west"} {
    set x [expr {$centre_x - $half_channel - $regfile_width}]
    set orient MY
  } else {
    set x [expr {$centre_x + $half_channel}]
    set orient R0
  }
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    puts "Write-buffer macro [$inst getName] at ($x, $y), $orient"
    set y [expr {$y - $regfile_height - $regfile_gap}]
  }
}
