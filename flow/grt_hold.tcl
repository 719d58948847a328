# Global route's hold repair leaves a few scan-shift misses (flow/hold_leftover.tcl).
# They get their delay cells here, on the stage's database, and their nets are
# routed globally again; the database is written only when a cell went in.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_L]
estimate_parasitics -global_routing
report_worst_slack -min
source $::env(FLOW_DIR)/hold_leftover.tcl
global_route -start_incremental
set count [repair_leftover_hold grt_hold_leftover]
detailed_placement
global_route -end_incremental
if {$count > 0} {
  estimate_parasitics -global_routing
  report_worst_slack -min
  report_worst_slack -max
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
}
puts "grt_hold: finished, $count delay cells"
