# Threshold-voltage ECO on the routed database (flow/vt_swap.tcl): setup
# misses get SLVT cells, hold misses LVT cells back, on the parasitics
# extracted from this database in a session of its own. No wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/vt_swap.tcl
set vt_parasitics {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(VT_SPEF)
  }
}
uplevel #0 $vt_parasitics
set setup_margin 5.0
set hold_margin 5.0
set guard 15.0

report_worst_slack -max
report_worst_slack -min
report_tns
set setup [vt_repair_setup $setup_margin $hold_margin $guard 20]
set hold [vt_repair_hold $setup_margin $hold_margin $guard 20]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_4_vt.odb
puts "vt_eco: finished, $setup setup and $hold hold swaps"
