# Hold repair leaves a few scan-shift endpoints that it cannot mend
# (RSZ-0064). On the barred-cell placement the tree's repair left one
# node-data register's SI at -52.8 ps at the slow corner, fed from another
# worker whose gated branch is clocked 112 ps earlier, with 907 ps of setup
# to spare, and global route's left a worklist entry's SI at -39.3 ps. Each
# such load pin with 200 ps of setup to spare gets a chain of delay cells,
# one for every 35 ps short of the hold margin, four at most: two HB4xp67
# took the first from -52.8 to +29.7 ps.
proc repair_leftover_hold {prefix} {
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 1000 \
    -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set plan {}
  foreach name $names {
    # an output port's own check has no load pin to delay
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set hold [get_property $pin slack_min]
    if {$hold >= 0.0 || [get_property $pin slack_max] < 200.0} continue
    lappend plan [list $name [expr {min(4, int(ceil(($::env(HOLD_SLACK_MARGIN) - $hold) / 35.0)))}] $hold]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach entry $plan {
    lassign $entry name cells hold
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    for {set step 0} {$step < $cells} {incr step} {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "${prefix}_$count" -net_name "${prefix}_${count}_net"
      incr count
    }
    puts [format "hold: %d delay cells at %s (%.1f ps)" $cells $name $hold]
  }
  puts "hold: $count delay cells at load pins that the repair left"
  return $count
}
