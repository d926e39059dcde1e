# ECO ON THE ROUTED DATABASE
# The top's eco stage, between the detailed route and the final stage, and `make slice-eco-trial` on a
# copy of the routed slice. It times ECO_SOURCE on parasitics extracted from its wires at each corner.
# Where setup, hold and slew all meet their margins, and every input of a hardened block its hold
# budget's gap (eco_block_inputs.tcl), the routed database is copied on unchanged. Otherwise
# slew and hold are repaired by the resizer, setup by sizing up cells on the failing paths, the new and
# resized cells are legalized with every other cell locked, the nets that the repair touched (or, with
# ECO_UNWIRE=all, every signal net) lose their wires and are routed again, and the fill is put back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set eco_setup_margin $::env(ECO_SETUP_MARGIN)
set eco_hold_margin $::env(ECO_HOLD_MARGIN)

define_process_corner -ext_model_index 0 X
proc eco_parasitics {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_$label.spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/eco_$label.spef }
}

proc eco_figures {} {
  set figures {}
  foreach command {worst_slack_cmd total_negative_slack_cmd} {
    foreach side {max min} { lappend figures [sta::time_sta_ui [sta::$command $side]] }
  }
  report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco_slew.rpt
  set slew 0
  set file [open $::env(REPORTS_DIR)/eco_slew.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {\(VIOLATED\)} $line]} { incr slew }
  }
  close $file
  return [list {*}$figures $slew]
}

proc eco_report {label figures} {
  lassign $figures setup hold setup_tns hold_tns slew
  puts [format "ECO %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d slew violations" $label $setup \
    $setup_tns $hold $hold_tns $slew]
}

# The source's parasitics come from a session of their own (eco_extract.tcl), so that the wires in
# this one keep the router's patches.
set eco_before_spef $::env(RESULTS_DIR)/eco_before.spef
set eco_openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set ::env(ECO_SPEF) $eco_before_spef
exec $eco_openroad -exit -no_splash -threads $::env(NUM_CORES) $::env(FLOW_COMMON)/eco_extract.tcl >@ stdout 2>@ stderr
if {![file exists $eco_before_spef]} { error "ECO: the extraction session wrote no $eco_before_spef" }
foreach corner $::env(CORNERS) { read_spef -corner $corner $eco_before_spef }
set eco_before [eco_figures]
eco_report before $eco_before
lassign $eco_before setup hold setup_tns hold_tns slew
# Block inputs under their hold budget's gap need a repair too (eco_block_inputs.tcl).
source $::env(FLOW_COMMON)/eco_block_inputs.tcl
set eco_block_short [eco_block_report before]
set eco_needed [expr {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $slew > 0 || $eco_block_short > 0}]
# WRITE
# Without a repair the source file itself is copied.
source $::env(FLOW_COMMON)/wire_patches.tcl
if {$eco_needed} {
  source $::env(FLOW_COMMON)/eco_repair.tcl
  puts "ECO: [wire_patches $block] router patches in the database written."
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
} else {
  puts "ECO: setup, hold, slew and the block inputs meet their margins, nothing to repair."
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE) $::env(RESULTS_DIR)/$::env(ECO_RESULT)
}
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_RESULT)].sdc
if {$eco_needed} {
  eco_parasitics after
  eco_report after [eco_figures]
  eco_block_report after
}
file delete $::env(RESULTS_DIR)/eco_before.spef $::env(RESULTS_DIR)/eco_after.spef

