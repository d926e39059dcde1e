read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set work $::env(IR_WORK)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# NAMES
# Sign-off's power list gives names without the database's escapes.
set names [dict create]
foreach inst [$block getInsts] { dict set names [string map {\\ {}} [$inst getName]] $inst }

# MACRO AND BLOCK POWER
set macro_power [dict create]
foreach entry $::env(IR_MACRO_POWER) {
  lassign [split $entry =] master milliwatts
  dict set macro_power $master $milliwatts
}
set block_power [dict create]
foreach entry $::env(IR_BLOCK_POWER) {
  lassign [split $entry =] master milliwatts
  dict set block_power $master $milliwatts
}

# INSTANCE POWER
# Each instance draws its total from sign-off's list. A macro adds the figure that sign-off adds to
# it, and a hardened block, which the list gives none, draws its own sign-off run's power. The bad
# case scales the sum.
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.0}]
set file [open $::env(IR_POWER_LIST)]
gets $file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  fail "$::env(IR_POWER_LIST) has no instance, cell and total_w columns"
}
set powers [open $work/instances.txt w]
set total 0.0
set counts [dict create macros 0 blocks 0 cells 0]
set number 1
while {[gets $file line] >= 0} {
  incr number
  set fields [split $line \t]
  set name [lindex $fields 0]
  set master [lindex $fields 1]
  set watts [lindex $fields end]
  if {![string is double -strict $watts] || ![dict exists $names $name]} {
    fail "cannot read line $number of $::env(IR_POWER_LIST)"
    continue
  }
  set inst [dict get $names $name]
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is a [[$inst getMaster] getName] in the database and a $master in the power list"
    continue
  }
  if {[dict exists $macro_power $master]} {
    set watts [expr {$watts + 1e-3 * [dict get $macro_power $master]}]
    dict incr counts macros
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    if {![dict exists $block_power $master]} {
      fail "$name is a $master, for which no block power is given"
      continue
    }
    set watts [expr {1e-3 * [dict get $block_power $master]}]
    dict incr counts blocks
  } else {
    dict incr counts cells
  }
  set watts [expr {$scale * $watts}]
  puts $powers "[$inst getName] $watts"
  set total [expr {$total + $watts}]
}
close $file
close $powers
if {![dict get $counts cells]} { fail "no cell power in $::env(IR_POWER_LIST)" }
puts [format "%d cells, %d macros and %d blocks from the power list (scale %g)" [dict get $counts cells] \
  [dict get $counts macros] [dict get $counts blocks] $scale]
puts [format "Level power %.3f mW" [expr {1e3 * $total}]]
if {$failures} { exit 1 }
