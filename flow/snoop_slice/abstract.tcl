# TIMING VIEW AND ABSTRACT
# Written from the func constraints with the clock port undriven, one corner a session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SLICE_ABSTRACT_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)

set stage [string index $::env(SLICE_ABSTRACT_SOURCE) 0]
if {$stage >= 4} { set ::clock_tree_built 1 }
set ::slice_timing_view 1
read_sdc $::env(SLICE_SDC)
if {$stage >= 4} { set_propagated_clock [all_clocks] }

set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/$::env(SLICE_ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef -corner $corner $spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the arcs.
set_clock_latency -source 0 [all_clocks]

# CLOCK LATENCY
# The mean, least and greatest clock arrival at the slice's registers, from its clk pin, at this
# corner. The top's clock tree hangs each slice that much ahead of its own registers. A placed slice
# has no tree yet, and its views count none.
set latency_file $::env(SLICE_VIEWS)/snoop_slice_clock_$corner.txt
if {$stage < 4} {
  set file [open $latency_file w]
  puts $file "mean 0.0 min 0.0 max 0.0 registers 0"
  close $file
} else {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} { error "no register clock pin found in the slice" }
  set total 0.0
  foreach value $arrivals { set total [expr {$total + $value}] }
  set file [open $latency_file w]
  puts $file [format "mean %.1f min %.1f max %.1f registers %d" [expr {$total / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  close $file
}
write_timing_model -scene $corner -library_name snoop_slice_$corner $::env(SLICE_VIEWS)/snoop_slice_$corner.lib
if {$::env(SLICE_WRITE_LEF)} {

  set lef $::env(SLICE_VIEWS)/snoop_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # M6 OBSTRUCTION
  # The bloated abstract covers all of M6, where the top routes its west and east ports across the slice.
  # The M6 obstruction is cut back to the supply straps, which leaves the rest of M6 and all of M7 free.
  set block [ord::get_db_block]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        lappend straps [format "     RECT  %s %s %s %s ;" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          ord::dbu_to_microns $value
        }]]
      }
    }
  }
  if {![llength $straps]} { error "no M6 supply strap found" }

  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set section OBS }
    if {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} { set section "" }
    if {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer eq "M6"} {
        lappend kept $line {*}$straps
        continue
      }
    }
    if {$section eq "OBS" && $layer eq "M6" && [regexp {^\s*RECT} $line]} continue
    lappend kept $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "Abstract: M6 obstruction cut back to [llength $straps] supply straps."
}
