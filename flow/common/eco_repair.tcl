# LARGER MASTERS
# The masters of the same family and flavour with more drive, weakest first, without barred ones.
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
source $::env(FLOW_COMMON)/eco_clock.tcl
# Slew is repaired to ECO_SLEW_MARGIN percent under its limit, since the route after the edits moves
# it: top-eco-8 repaired every pin to the limit and read two pins at 328.7 and 331.8 ps after it.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
# Inputs of the slices under their hold budget's gap get their missing part as a minimum delay for
# the hold repair, taken off after it, so that the SDC that the stage writes does not carry it
# (eco_block_inputs.tcl).
set eco_block_pins [eco_block_hold_apply $eco_hold_margin]
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose
}
eco_block_hold_release $eco_block_pins
puts [format "ECO: hold after its repair: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
eco_block_report "after the hold repair"

# SETUP
# The cells on the failing setup paths, and the clock-balance buffers that clock their launching
# registers, are sized up, one cell at a time, each kept only where it
# raises the worst slack of its endpoint without bringing hold under its margin or making the total
# negative setup slack worse. Sizing keeps every net, and the nets of a sized cell keep their
# extracted parasitics while the loop judges it.
proc eco_endpoint_slack {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "ECO: no single pin named $name" }
  return [get_property $pin slack_max]
}

set eco_hold_floor [expr {min([sta::time_ui_sta $eco_hold_margin], [sta::worst_slack_cmd min])}]
set eco_sized 0
for {set eco_pass 1} {$eco_pass <= $::env(ECO_SETUP_PASSES)} {incr eco_pass} {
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
    # The clock-balance delay buffers ahead of the launching register, whose larger sizes launch
    # earlier (top-route-7: 40 ps of skew against the one failing path).
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    set clock_pin ""
    # A port start point has no instance.
    if {$start ne "NULL" && $start ne "" && ![catch {$start getInst} start_inst]} {
      foreach iterm [$start_inst getITerms] {
        if {[$iterm isClocked] && [$iterm isInputSignal]} { set clock_pin $iterm }
      }
    }
    if {$clock_pin ne ""} {
      set net [$clock_pin getNet]
      while {$net ne "NULL"} {
        set driver [eco_clock_driver $net]
        if {$driver eq "" || ![string match clock_balance_* [[$driver getInst] getName]]} break
        lappend cells [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
      }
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
      set tns [sta::total_negative_slack_cmd max]
      foreach candidate [eco_larger $original] {
        $inst swapMaster $candidate
        set slack [eco_endpoint_slack $endpoint]
        if {$slack > [lindex $best 0] && [sta::worst_slack_cmd min] >= $eco_hold_floor &&
            [sta::total_negative_slack_cmd max] >= $tns} {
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
# Nets of every cell that is new, resized, moved or removed lose their wires, and so do the nets that a
# kept cell's pins left or joined (a hold buffer ahead of a register, a register on a new clock leaf).
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
  }
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} {
    set old_nets [lindex [dict get $before $name] 3]
    if {$old_nets ne $nets} {
      foreach net_name [concat $old_nets $nets] {
        if {$net_name ni $old_nets || $net_name ni $nets} { dict set dirty $net_name 1 }
      }
    }
    dict unset before $name
    continue
  }
  dict unset before $name
  foreach net_name $nets { dict set dirty $net_name 1 }
}
# What is left in the snapshot was removed.
dict for {name entry} $before {
  foreach net_name [lindex $entry 3] { dict set dirty $net_name 1 }
}
puts "ECO: [dict size $dirty] nets touched."

# WIRES OFF
# ECO_UNWIRE=touched: the touched nets lose their wires after the incremental global route (on the
# slice trial slice-eco-4 that route had already removed the wires of all 23 touched nets), and the
# detailed route routes them along their new guides beside every other net's kept wires; slice-eco-4
# routed to 0 violations in six rounds, the first with 277. The wires of
# this session were never extracted (eco.tcl reads the source's SPEF from a session of its own), so
# they keep the router's patches; an earlier form extracted here first, and a route of the touched
# nets alone then met 1,065,274 violations in its first round on a slice trial (slice-eco-2).
# ECO_UNWIRE=all: every signal net loses its wires and is routed again along its guides.
# A route that leaves any violation fails the stage (the make target then runs the stage again with
# ECO_UNWIRE=all).
set eco_unwire $::env(ECO_UNWIRE)
if {$eco_unwire ni {touched all}} { error "ECO: ECO_UNWIRE is $eco_unwire, not touched or all" }
global_route -end_incremental -allow_congestion
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {$eco_unwire eq "touched" && ![dict exists $dirty [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO: $unwired nets unwired ($eco_unwire)."

# ROUTE
set eco_drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $eco_drc_report -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
if {![design_is_routed]} { error "ECO: the design has unrouted nets" }
if {![file exists $eco_drc_report]} { error "ECO: the route wrote no $eco_drc_report" }
set eco_route_violations 0
set file [open $eco_drc_report]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr eco_route_violations }
}
close $file
puts "ECO: $eco_route_violations violations after the route."
if {$eco_route_violations} { error "ECO: the route left $eco_route_violations violations" }

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
