# ECO ON THE ROUTED DATABASE (TRIAL)
# Not part of either level's stages: `make slice-eco-trial` runs it on a copy of the routed slice in
# build/snoop_slice/eco. It reads the routed database with its fill (ECO_SOURCE), times it with
# parasitics extracted from its wires at every corner, sizes up the cells of the paths under
# ECO_SETUP_MARGIN ps while hold stays above ECO_HOLD_MARGIN ps, legalizes, takes the wires off every
# net whose cells changed or moved, routes those nets again globally and in detail, fills, and writes
# ECO_RESULT. On the slice (slice-eco-1 in runs/slice_route.rst) it gained 2 ps of setup, and its
# detailed route reported 649,086 violations at 60% of the first pass, so it is not used yet.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc eco_parasitics {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_$label.spef
  eco_read_spef $label
}

proc eco_read_spef {{label before}} {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/eco_$label.spef }
}

proc eco_slack {label} {
  set figures {}
  foreach command {worst_slack_cmd total_negative_slack_cmd} {
    foreach side {max min} { lappend figures [sta::time_sta_ui [sta::$command $side]] }
  }
  lassign $figures setup hold setup_tns hold_tns
  puts [format "ECO %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $setup $setup_tns $hold $hold_tns]
}

eco_parasitics before
eco_slack before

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

# REPAIR
# The cells on the failing setup paths are sized up, one cell at a time, each kept only where it
# raises the worst slack of its endpoint without bringing hold under its margin; then the changed
# cells are legalized. The resizer could not serve here: on the routed slice it crashed in the
# router's bookkeeping on its first edit (no global routes held), and with global routes it stopped on
# a net of three pins within half a micron (RSZ-0074). Sizing keeps every net; the nets of a sized
# cell keep their extracted parasitics while the loop judges it.
set eco_hold_margin [sta::time_ui_sta $::env(ECO_HOLD_MARGIN)]

# Larger drives of a cell's family, in the same threshold flavour, leaving out what the flow bars.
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

# Hold may not fall below its margin, or below where it stood if it stood lower.
set eco_hold_floor [expr {min($eco_hold_margin, [sta::worst_slack_cmd min])}]
remove_fillers
global_route -start_incremental
set eco_sized 0
for {set eco_pass 1} {$eco_pass <= 4} {incr eco_pass} {
  set changed 0
  # Names first: a swap invalidates the timer's path objects.
  set work {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN)] {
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
detailed_placement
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
set unwired 0
foreach net_name [dict keys $dirty] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO: [dict size $dirty] nets touched, $unwired of them unwired."
global_route -end_incremental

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
eco_slack after
file delete $::env(RESULTS_DIR)/eco_before.spef $::env(RESULTS_DIR)/eco_after.spef
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_RESULT)].sdc
