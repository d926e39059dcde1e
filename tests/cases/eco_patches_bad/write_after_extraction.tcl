# The eco stage's old path without a repair: the routed database written after its extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) $::env(ECO_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
