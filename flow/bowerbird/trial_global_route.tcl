# TRIAL: GLOBAL ROUTE OF A CLOCKED TOP, OUTSIDE THE STAGES
# Run with the flow's run target on the clocked database of a copy of the results:
#   make -f $FLOW_HOME/Makefile ... RESULTS_DIR=<copy> RUN_SCRIPT=<this file> run
# TRIAL_TCL, if set, is sourced after the layer adjustments and before the route, and TRIAL_GRT_ARGS
# adds options to global_route. The congestion report and the guides go to the reports folder.
source $::env(SCRIPTS_DIR)/load.tcl
set source [expr {[info exists ::env(TRIAL_SOURCE)] ? $::env(TRIAL_SOURCE) : "4_cts"}]
load_design $source.odb $source.sdc
source $::env(FASTROUTE_TCL)
if {[info exists ::env(TRIAL_TCL)] && $::env(TRIAL_TCL) ne ""} {
  source $::env(TRIAL_TCL)
}

set rounds [expr {[info exists ::env(TRIAL_ROUNDS)] ? $::env(TRIAL_ROUNDS) : 10}]
set extra [expr {[info exists ::env(TRIAL_GRT_ARGS)] ? $::env(TRIAL_GRT_ARGS) : ""}]
global_route -congestion_iterations $rounds -allow_congestion -verbose {*}$extra \
  -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt
write_guides $::env(REPORTS_DIR)/trial.guide
