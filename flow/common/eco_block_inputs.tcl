# ECO: HOLD BUDGETS AT THE INPUTS OF HARDENED BLOCKS
# Sourced by eco.tcl. A slice was closed with a minimum input delay of ECO_BLOCK_INPUT_BUDGET ps (25)
# at every input, counted from its own clock port, while the top's views of it give each input only
# the hold time of the paths inside. The top meets the budget where the earliest data at the input
# comes at least the budget plus the slice's least register clock latency (the 'min' of
# ECO_BLOCK_CLOCK_FILE, the slice's own figure at FF) after the latest clock at the slice's clock pin,
# at the fast corner (ECO_BLOCK_CORNER). ECO_BLOCK_INPUT_MARGIN ps are added to that gap, since the
# port budget check measures each input from the slice's own register clocks, whose spread moved
# single pins by up to 7 ps on top-grt of this flow (129.4 ps of gap asked, 117 to 136 read).
# Each input whose gap falls short gets a minimum delay to its pin of the missing part over its hold
# slack (set_min_delay adds its value to the pin's hold requirement), so that the resizer's hold repair
# raises its earliest data by the missing part; the delays are taken off again after the repair.
# Without ECO_BLOCK_INPUTS (the slice's own trial) nothing is judged.
proc eco_block_judged {} { return [env_var_exists_and_non_empty ECO_BLOCK_INPUTS] }
proc eco_block_gap_limit {} {
  set file [open $::env(ECO_BLOCK_CLOCK_FILE)]
  set fields [read $file]
  close $file
  if {![dict exists $fields min]} { error "ECO: $::env(ECO_BLOCK_CLOCK_FILE) gives no least latency (min)" }
  return [expr {$::env(ECO_BLOCK_INPUT_BUDGET) + [dict get $fields min] + $::env(ECO_BLOCK_INPUT_MARGIN)}]
}

# Each timed block input: {pin gap_ps hold_slack_ps}, gap being the earliest data arrival less the
# latest clock arrival at the block's clock pin, both at ECO_BLOCK_CORNER.
proc eco_block_gaps {} {
  set gaps {}
  set pins [get_pins $::env(ECO_BLOCK_INPUTS)]
  if {![llength $pins]} { error "ECO: no pin matches $::env(ECO_BLOCK_INPUTS)" }
  foreach pin $pins {
    if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]]} continue
    set ends [find_timing_paths -path_delay min -to $pin -corner $::env(ECO_BLOCK_CORNER)]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    if {[$end is_unconstrained] || ![$end is_check]} continue
    set gap [sta::time_sta_ui [expr {[$end data_arrival_time] - [$end target_clk_delay]}]]
    lappend gaps [list $pin $gap [sta::time_sta_ui [$end slack]]]
  }
  if {![llength $gaps]} { error "ECO: no timed input among $::env(ECO_BLOCK_INPUTS)" }
  return $gaps
}

proc eco_block_report {label} {
  if {![eco_block_judged]} { return 0 }
  set limit [eco_block_gap_limit]
  set short 0
  set worst ""
  foreach entry [eco_block_gaps] {
    lassign $entry pin gap slack
    if {$gap < $limit} { incr short }
    if {$worst eq "" || $gap < [lindex $worst 1]} { set worst [list [get_full_name $pin] $gap] }
  }
  puts [format "ECO %s: %d block inputs under a gap of %.1f ps at %s, the least %.1f ps at %s" $label $short \
    $limit $::env(ECO_BLOCK_CORNER) [lindex $worst 1] [lindex $worst 0]]
  return $short
}

# Sets the minimum delays; returns the pins that got one.
proc eco_block_hold_apply {hold_margin} {
  if {![eco_block_judged]} { return {} }
  set limit [eco_block_gap_limit]
  set pins {}
  foreach entry [eco_block_gaps] {
    lassign $entry pin gap slack
    if {$gap >= $limit} continue
    set extra [expr {$slack + ($limit - $gap) - $hold_margin}]
    if {$extra <= 0} continue
    set_min_delay $extra -to $pin
    lappend pins $pin
    puts [format "  %s: gap %.1f ps, hold slack %.1f ps, %.1f ps more asked" [get_full_name $pin] $gap $slack $extra]
  }
  return $pins
}

proc eco_block_hold_release {pins} {
  if {[llength $pins]} { unset_path_exceptions -hold -to $pins }
}
