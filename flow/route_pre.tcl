# Detailed routing leaves most of its markers as end-of-line keep-out between
# signal wires on M2, where global route at 0.5 used 52% of the track
# resource; placement padding did not change them (run 13). Global route
# keeps more of M2 and M3 free and moves the rest up.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15

# test_mode is held by case analysis, so no repair so far has seen its net:
# after placement its one port buffer drove 20 loads at 510 ps against the
# 320 ps limit. Its net is repaired here with the case lifted.
# The visited filter's 95-load slice select met the slew limit on estimated
# wires and missed it by 136 ps once routed (run 11), so nets of more than 32
# loads are split here as well.
# The stage applies the list of unused cells only after this script, so
# without it here the split below built its fanout trees from the barred
# delay and small cells (an HB3xp67 driving 17 loads at 281 ps slew, setup
# -288 ps before the stage's repair, on the barred-cell placement).
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 32 [current_design]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
# The split drove each group of 32 loads from a BUFx2 behind the
# placement's own buffers (171 ps of slew and 95 ps a level), which took the
# configuration bridge's register read to -228 ps before the stage's repair
# on the barred-cell placement; it builds from BUFx4f and up instead.
set small_buffers [get_lib_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}]
set_dont_use $small_buffers
repair_design
unset_dont_use $small_buffers
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_connect

# hold repair after global route may use the delay cells, as after the tree
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# The clock tree's hold repair leaves a few scan-shift endpoints that it
# cannot mend (RSZ-0064): on the barred-cell placement, one node-data
# register's SI, -52.8 ps at the slow corner, fed from another worker whose
# gated branch is clocked 112 ps earlier, with 907 ps of setup slack to
# spare. A delay cell goes in at each such load pin, up to four, until its
# hold slack passes the margin at both corners.
set hold_cells 0
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend hold_pins [get_full_name [get_property $path endpoint]]
}
foreach name $hold_pins {
  set pin [get_pins $name]
  if {[get_property $pin slack_max] < 200.0} continue
  set cell [get_cells -of_objects $pin]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set step 0} {$step < 4 && [get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {incr step} {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "hold_leftover_$hold_cells" -net_name "hold_leftover_${hold_cells}_net"
    incr hold_cells
    puts "hold: delay cell at $name"
    estimate_parasitics -placement
  }
  puts [format "hold: %s at %.1f ps after its delay cells" [get_full_name $pin] [get_property $pin slack_min]]
}
puts "hold: $hold_cells delay cells at load pins that the tree's repair left"
detailed_placement
