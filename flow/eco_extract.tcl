# Extraction drops the router's patches from the database in memory, so the
# routed database is extracted in a session of its own and never written here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_INPUT) 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
