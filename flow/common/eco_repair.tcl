# SNAPSHOT
# Each cell's master, place and nets, to find what the repair touched.
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# SLEW AND HOLD
# The router's state of the whole design is rebuilt first: without it the resizer stopped in the
# router's bookkeeping on its first edit.
remove_fillers
global_route -start_incremental -allow_congestion
source $::env(FLOW_COMMON)/dont_touch_loads.tcl
if {$slew > 0} { repair_design -verbose }
if {$hold < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose
}

# SETUP
# The cells on the failing setup paths are sized up, one cell at a time, each kept only where it
# raises the worst slack of its endpoint without bringing hold under its margin. Sizing keeps every
# net, and the nets of a sized cell keep their extracted parasitics while the loop judges it.
proc eco_larger {master} {
  if {![regexp {^(.+)x(\d+)(p\d+)?(_ASAP7_75t_[LRS]+)$} [$master getName] -> family whole fraction flavour]} { return {} }
  set drive [expr {$whole + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.+)x(\d+)(p\d+)?(_ASAP7_75t_[LRS]+)$} [$other getName] -> other_family other_whole other_fraction other_flavour]} continue
      if {$other_family ne $family || $other_flavour ne $flavour} continue
      set other_drive [expr {$other_whole + ($other_fraction eq "" ? 0 : double("0.[string range $other_fraction 1 end]"))}]
      if {$other_drive <= $drive} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern [$other getName]]} { set barred 1 } }
      if {!$barred} { lappend found [list $other_drive $other] }
    }
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

proc eco_endpoint_slack {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "ECO: no single pin named $name" }
  return [get_property $pin slack_max]
}

set eco_hold_floor [expr {min([sta::time_ui_sta $eco_hold_margin], [sta::worst_slack_cmd min])}]
set eco_sized 0
for {set eco_pass 1} {$eco_pass <= 4} {incr eco_pass} {
  set changed 0
  # Names first: a swap invalidates the timer's path objects.
  set work {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      lappend cells [$iterm getInst]
    }
    set end [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$end eq "NULL" || $end eq ""} continue
    lappend work [list "[[$end getInst] getName]/[[$end getMTerm] getName]" $cells]
  }
  foreach item $work {
    lassign $item endpoint cells
    foreach inst $cells {
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set original [$inst getMaster]
      set best [list [eco_endpoint_slack $endpoint] $original]
      foreach candidate [eco_larger $original] {
        $inst swapMaster $candidate
        set slack [eco_endpoint_slack $endpoint]
        if {$slack > [lindex $best 0] && [sta::worst_slack_cmd min] >= $eco_hold_floor} {
          set best [list $slack $candidate]
        }
      }
      $inst swapMaster [lindex $best 1]
      if {[lindex $best 1] ne $original} {
        incr changed
        incr eco_sized
      }
    }
  }
  puts [format "ECO pass %d: %d cells sized up, setup %.1f ps" $eco_pass $changed \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$changed} break
}
puts "ECO: $eco_sized cells sized up."

# LEGALIZE
# Only new and resized cells move: every cell that kept its master and place is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# TOUCHED NETS
# Nets of every cell that is new, resized, moved or removed lose their wires.
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} {
    dict unset before $name
    continue
  }
  dict unset before $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set dirty [$net getName] 1 }
  }
}
# What is left in the snapshot was removed.
dict for {name entry} $before {
  foreach net_name [lindex $entry 3] { dict set dirty $net_name 1 }
}
puts "ECO: [dict size $dirty] nets touched."
global_route -end_incremental -allow_congestion

# WIRES OFF
# Every signal net loses its wires and is routed again along its guides. With only the touched nets
# unwired, the detailed route of a slice trial (slice-eco-2) met 1,065,274 violations in its first
# round, against 7,185 in the slice's own route, and stopped on "checkConnectivity break" with a
# segmentation fault.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO: $unwired nets unwired."

# ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
if {![design_is_routed]} { error "ECO: the design has unrouted nets" }

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_parasitics after
eco_report after [eco_figures]
