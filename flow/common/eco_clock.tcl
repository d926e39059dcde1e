# ECO: REGISTER CLOCK PINS
# Sourced by eco_repair.tcl on the routed database, with its extracted parasitics read at each corner
# and before the slew and hold repairs, so that they see the new clock arrivals.
#
# Two misses are mended at the leaves of the clock tree, at the slow corner:
# - a register clock pin whose slew is over ECO_CLOCK_SLEW (ps);
# - a port register (a start point of a path to an output, or an end point of a path from an input,
#   clocked by clk) whose arrival lies more than ECO_PORT_SKEW (ps) after the mean of the port
#   registers (the test ports aside).
# A leaf net with a slow pin first gets a larger driver, one size at a time, while its driver is a
# buffer below ECO_CLOCK_DRIVER_LIMIT in drive; resizing keeps every wire, so the extracted parasitics
# stay valid and the timer judges each size. Pins still slow, and late port registers, are split by place
# into clusters (CLUSTERS BY PLACE below), and each cluster is hung on a new buffer at its centroid, fed from the buffer-driven ancestor net of their own tree (a clock
# gate's own output is left alone, since it drives the whole gated tree) whose estimated arrival
# there lies nearest to the mean: the driver's output arrival, plus a wire delay of
# ECO_CLOCK_WIRE_DELAY ps a micron of Manhattan distance, plus ECO_CLOCK_BUFFER_DELAY ps.
# Those two estimates come from the routed top's own leaves (a BUFx12 leaf at SS: 60 ps from its input
# to a pin 85 um away, about 25 ps of it in the buffer); the new nets have no extracted parasitics
# until the route after the ECO, whose extraction is the judge.

proc eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc eco_clock_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} { error "ECO clock: no single pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}

proc eco_clock_arrival {iterm} { return [get_property [eco_clock_pin $iterm] arrival_max_rise] }
proc eco_clock_slew {iterm} { return [get_property [eco_clock_pin $iterm] slew_max] }

# Register clock pins on a net (the leaf's sinks), without blocks and clock gates.
proc eco_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![$iterm isClocked]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend sinks $iterm
  }
  return $sinks
}

proc eco_clock_worst_slew {net} {
  set worst 0.0
  foreach iterm [eco_clock_sinks $net] { set worst [expr {max($worst, [eco_clock_slew $iterm])}] }
  return $worst
}

# Drive strength of a buffer master (BUFx12f: 12), or -1 for anything else.
proc eco_clock_drive {master} {
  if {![regexp {^BUFx(\d+)(p\d+)?f?_} [$master getName] -> whole fraction]} { return -1 }
  return [expr {$whole + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
}

# The nets above a leaf net, nearest first, through buffers and inverters up to a clock gate or port.
proc eco_clock_ancestors {net} {
  set chain {}
  while 1 {
    set driver [eco_clock_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    lappend chain $net
  }
  return $chain
}

set eco_clock_slew_limit $::env(ECO_CLOCK_SLEW)
set eco_clock_skew_limit $::env(ECO_PORT_SKEW)
set eco_clock_wire $::env(ECO_CLOCK_WIRE_DELAY)
set eco_clock_buffer $::env(ECO_CLOCK_BUFFER_DELAY)
set eco_clock_driver_limit $::env(ECO_CLOCK_DRIVER_LIMIT)
set eco_clock_master [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
if {$eco_clock_master eq "NULL"} { error "ECO clock: no master $::env(ECO_CLOCK_BUFFER)" }

# PORT REGISTERS
set eco_clock_port_pins [dict create]
# Clock ports and the test ports (ECO_CLOCK_PORT_EXCLUDE: scan enable, test mode, scan data, which
# are held or false at speed) start and end no port path here.
proc eco_clock_ports {ports} {
  set kept {}
  set sources {}
  foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend sources [get_name $source] } }
  foreach port $ports {
    set name [get_name $port]
    if {$name in $sources} continue
    set excluded 0
    foreach pattern $::env(ECO_CLOCK_PORT_EXCLUDE) { if {[string match $pattern $name]} { set excluded 1 } }
    if {!$excluded} { lappend kept $port }
  }
  return $kept
}
set eco_clock_ends [concat \
  [get_fanout -from [eco_clock_ports [all_inputs]] -endpoints_only -flat -trace_arcs enabled] \
  [get_fanin -to [eco_clock_ports [all_outputs]] -startpoints_only -flat -trace_arcs enabled]]
foreach pin $eco_clock_ends {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  foreach clock_iterm [$inst getITerms] {
    if {![$clock_iterm isClocked] || ![$clock_iterm isInputSignal]} continue
    set clock_pin [eco_clock_pin $clock_iterm]
    set clocks [get_property $clock_pin clocks]
    if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk] < 0} continue
    dict set eco_clock_port_pins [$inst getName] $clock_iterm
  }
}
if {![dict size $eco_clock_port_pins]} { error "ECO clock: no port register found" }
proc eco_clock_port_mean {} {
  set total 0.0
  dict for {name iterm} $::eco_clock_port_pins { set total [expr {$total + [eco_clock_arrival $iterm]}] }
  return [expr {$total / [dict size $::eco_clock_port_pins]}]
}
set eco_clock_mean [eco_clock_port_mean]

# FINDINGS
# Leaf nets with a slow pin, and late port registers.
proc eco_clock_findings {} {
  set slow [dict create]
  set late {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sinks [eco_clock_sinks $net]
    if {![llength $sinks]} continue
    foreach iterm $sinks {
      if {[eco_clock_slew $iterm] > $::eco_clock_slew_limit} { dict lappend slow [$net getName] $iterm }
    }
  }
  dict for {name iterm} $::eco_clock_port_pins {
    if {[eco_clock_arrival $iterm] - $::eco_clock_mean > $::eco_clock_skew_limit} { lappend late $iterm }
  }
  return [list $slow $late]
}

lassign [eco_clock_findings] eco_clock_slow eco_clock_late
set eco_clock_worst_late 0.0
foreach iterm $eco_clock_late {
  set eco_clock_worst_late [expr {max($eco_clock_worst_late, [eco_clock_arrival $iterm] - $eco_clock_mean)}]
}
puts [format "ECO clock: %d port registers, mean arrival %.1f ps at SS; %d leaf nets with a pin over %.0f ps of slew, %d port registers more than %.0f ps late (worst %.1f ps)" \
  [dict size $eco_clock_port_pins] $eco_clock_mean [dict size $eco_clock_slow] $eco_clock_slew_limit \
  [llength $eco_clock_late] $eco_clock_skew_limit $eco_clock_worst_late]

# LARGER DRIVERS
set eco_clock_resized 0
dict for {net_name pins} $eco_clock_slow {
  set net [[ord::get_db_block] findNet $net_name]
  set driver [eco_clock_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set original [$inst getMaster]
  if {[eco_clock_drive $original] < 0 || [eco_clock_drive $original] >= $eco_clock_driver_limit} continue
  set slew_before [eco_clock_worst_slew $net]
  set kept $original
  foreach candidate [eco_larger $original] {
    if {[eco_clock_drive $candidate] > $eco_clock_driver_limit} break
    $inst swapMaster $candidate
    set kept $candidate
    if {[eco_clock_worst_slew $net] <= $eco_clock_slew_limit} break
  }
  if {$kept ne $original} {
    incr eco_clock_resized
    puts [format "  %s: %s to %s, worst pin slew %.1f to %.1f ps" [$inst getName] [$original getName] \
      [$kept getName] $slew_before [eco_clock_worst_slew $net]]
  }
}

# NEW LEAF BUFFERS
lassign [eco_clock_findings] eco_clock_slow eco_clock_late
set eco_clock_groups [dict create]
dict for {net_name pins} $eco_clock_slow {
  foreach iterm $pins { dict set eco_clock_groups $net_name [$iterm getInst] $iterm }
}
foreach iterm $eco_clock_late {
  dict set eco_clock_groups [[$iterm getNet] getName] [$iterm getInst] $iterm
}
# CLUSTERS BY PLACE
# A leaf's pins taken as one group put one buffer at their centroid, which on top-route-12 hung a
# register 140 um from six others on one new leaf and broke the clock slew limit at its far pins. The
# pins are merged bottom-up: each starts as a cluster of its own, and the two clusters whose joint
# bounding box is smallest merge, while that box spans at most ECO_CLOCK_CLUSTER_SPAN um (half its
# perimeter). Ties go to the first pair in the pins' order, so the result repeats.
proc eco_clock_box {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc eco_clock_span {points} {
  lassign [eco_clock_box $points] x0 y0 x1 y1
  return [ord::dbu_to_microns [expr {($x1 - $x0) + ($y1 - $y0)}]]
}
proc eco_clock_clusters {pins span_limit} {
  set clusters {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "ECO clock: no place for a pin of [[$iterm getInst] getName]" }
    lappend clusters [list [list $iterm] [list [list $x $y]]]
  }
  while {[llength $clusters] > 1} {
    set best ""
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $clusters]} {incr j} {
        set span [eco_clock_span [concat [lindex $clusters $i 1] [lindex $clusters $j 1]]]
        if {$span <= $span_limit && ($best eq "" || $span < [lindex $best 0])} { set best [list $span $i $j] }
      }
    }
    if {$best eq ""} break
    lassign $best span i j
    set merged [list [concat [lindex $clusters $i 0] [lindex $clusters $j 0]] \
      [concat [lindex $clusters $i 1] [lindex $clusters $j 1]]]
    set clusters [lreplace [lreplace $clusters $j $j] $i $i $merged]
  }
  return $clusters
}

set eco_clock_inserted 0
set eco_clock_cluster_span $::env(ECO_CLOCK_CLUSTER_SPAN)
dict for {net_name members} $eco_clock_groups {
  set clusters [eco_clock_clusters [dict values $members] $eco_clock_cluster_span]
  if {[llength $clusters] > 1} {
    puts [format "  %s: %d pins in %d clusters of at most %.0f um" $net_name [dict size $members] \
      [llength $clusters] $eco_clock_cluster_span]
  }
  foreach cluster $clusters {
    lassign $cluster pins points
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set net [[ord::get_db_block] findNet $net_name]
    set best ""
    foreach ancestor [concat [list $net] [eco_clock_ancestors $net]] {
      set driver [eco_clock_driver $ancestor]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      set estimate [expr {[eco_clock_arrival $driver] + $eco_clock_wire * $distance + $eco_clock_buffer}]
      set error [expr {abs($estimate - $eco_clock_mean)}]
      if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $ancestor $estimate] }
    }
    if {$best eq ""} continue
    lassign $best error source estimate
    set name eco_clock_$eco_clock_inserted
    set new_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $new_net setSigType CLOCK
    set inst [odb::dbInst_create [ord::get_db_block] $eco_clock_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $new_net
    set latest [tcl::mathfunc::max {*}[lmap iterm $pins {eco_clock_arrival $iterm}]]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $new_net
    }
    incr eco_clock_inserted
    puts [format "  %s: %d pins of %s (latest %.1f ps, span %.1f um) from %s, estimated %.1f ps" $name \
      [llength $pins] $net_name $latest [eco_clock_span $points] [$source getName] $estimate]
  }
}
puts "ECO clock: $eco_clock_resized leaf drivers sized up, $eco_clock_inserted leaf buffers added."
