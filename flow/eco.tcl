# Timing ECO on the routed database. It starts from the router's database each
# time, so it can be run again, and writes 5_route.odb for the finish stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics for every corner, as sign-off takes them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_start.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/5_4_eco_start.spef
}
foreach corner [sta::corners] {
  puts "eco start [$corner name]: setup [format %.2f [sta::worst_slack_corner $corner max]] hold [format %.2f [sta::worst_slack_corner $corner min]]"
}
report_check_types -max_slew -max_capacitance -violators

# repair with the router's guides kept, so that only touched nets are rerouted
set block [ord::get_db_block]
proc cell_state {inst} {
  return [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
repair_timing -setup -setup_margin 0 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# The wires of every net on a new, resized or moved cell are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  if {[string match "FILL*" [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
