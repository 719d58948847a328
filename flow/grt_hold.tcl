# Hold after global route, against the committed constraints. The stage's own
# copy of the constraints counts the port budgets from the register that was
# nearest the mean clock arrival when the tree was built, on placement
# estimates (mean 387.5 ps on run 18, against 369.6 ps after global route and
# 368.4 ps at sign-off), so its repair met hold at the through-bus inputs that
# sign-off then read up to 11.6 ps short at FF (231 endpoints). The committed
# constraints are read here after the global-route parasitics, so that the
# reference register is chosen on this layout, as sign-off chooses it, and
# hold is repaired again. Global route's hold repair also leaves a few
# scan-shift misses (flow/hold_leftover.tcl), which get their delay cells.
# The nets that change are routed globally again; the database and its
# constraints are written only when a cell went in.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc [file dirname $::env(FLOW_DIR)]/constraints/yadkin_nfa_func.sdc
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
foreach clock {clk ring_clk} {
  puts [format "grt_hold: %s budgets from %s, mean %.1f ps at the slow corner" $clock \
    [get_full_name [lindex [at_mean_arrival $clock] 3]] [mean_clock_arrival $clock slow]]
}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $worst} {
    set worst [get_property $pin slew_max]
    set worst_pin [get_full_name $pin]
  }
}
puts [format "grt_hold: worst register clock slew %.1f ps at %s" $worst $worst_pin]
report_worst_slack -min
report_worst_slack -max
set before [llength [get_cells *]]

# Global route's setup repair comes before its legalization, which may move
# a large repeater well away from its loads: on the lean-bus placement of
# run 25 a BUFx16f went 25 um from its loads and its path read -67.1 ps here.
# A layout that misses setup now is repaired again before hold.
if {[worst_slack -max] < 0.0} {
  global_route -start_incremental
  repair_timing_helper -setup
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max
}

global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set repaired [expr {[llength [get_cells *]] - $before}]
source $::env(FLOW_DIR)/hold_leftover.tcl
global_route -start_incremental
set count [repair_leftover_hold grt_hold_leftover]
detailed_placement
global_route -end_incremental
if {$count > 0 || $repaired != 0} {
  estimate_parasitics -global_routing
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}
report_worst_slack -min
report_worst_slack -max
puts "grt_hold: finished, $repaired cells from the hold repair, $count delay cells"
