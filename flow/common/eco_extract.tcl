# ECO: PARASITICS OF THE ROUTED SOURCE, IN A SESSION OF THEIR OWN
# Run by eco.tcl ahead of its repair. extract_parasitics drops the detailed router's patches from the
# wires in memory, so the session that repairs and routes again must not extract before it writes: it
# reads the SPEF that this session writes (ECO_SPEF), and every wire that it keeps keeps its patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) $::env(ECO_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
