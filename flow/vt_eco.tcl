# Threshold-voltage ECO on the routed database (flow/vt_swap.tcl): drivers of
# nets over the slew limit, clock cells above registers that miss hold, and
# cells on setup and hold paths change flavour, on the parasitics extracted
# from this database in a session of its own. No wire changes.
#
# The constraints are the committed ones, read after the parasitics, so that
# the port budgets count from the register nearest this layout's mean clock
# arrival, as sign-off takes them. The flow's own copy names the register
# chosen when the tree was built; on run 18 that read hold at the through
# bus's inputs 13 ps kinder than sign-off did.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VT_INPUT)
source $::env(FLOW_DIR)/vt_swap.tcl
set vt_parasitics {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(VT_SPEF)
  }
}
uplevel #0 $vt_parasitics
set ::clock_tree_built 1
read_sdc [file dirname $::env(FLOW_DIR)]/constraints/yadkin_nfa_func.sdc
set setup_margin 5.0
set hold_margin 5.0
set guard 15.0

report_worst_slack -max
report_worst_slack -min
report_tns
set slew [vt_repair_slew $hold_margin $guard 3]
set clock [vt_repair_hold_clock $setup_margin $hold_margin 4]
set setup [vt_repair_setup $setup_margin $hold_margin $guard 20]
set hold [vt_repair_hold $setup_margin $hold_margin $guard 20]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/$::env(VT_OUTPUT)
puts "vt_eco: finished, $slew slew, $clock clock, $setup setup and $hold hold swaps"
