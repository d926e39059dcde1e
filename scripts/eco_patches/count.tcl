source $::env(FLOW_COMMON)/wire_patches.tcl
read_db $::env(PATCH_DB)
puts "PATCHES [wire_patches [ord::get_db_block]]"
