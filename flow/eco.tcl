# Timing ECO on the routed database. It starts from the router's database each
# time, so it can be run again, and writes 5_4_eco.odb for the finish stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# 5_route.sdc holds the port budgets that the tree fixed, and reading the
# constraints again would replace delays that have a reference pin, on which
# OpenSTA can crash. Only the mean-arrival helpers are loaded.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# parasitics from flow/eco_extract.tcl, for every corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_start.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# cell, place and nets of every instance, to find what the ECO changed
set block [ord::get_db_block]
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list {*}[$inst getLocation] [[$inst getMaster] getName] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set reconnected [dict create]

# edits with the router's guides kept, so that only touched nets are rerouted
remove_fillers
global_route -start_incremental

# Port registers clocked well after the mean arrival, the stream valids and
# the through bus's valid stages on the routed tree, move one level up their
# branch onto the input of the buffer that drove them, which takes out one
# buffer delay. Only late registers were found on the routed tree. A register
# more than 25 um from the driver of that net stays, since its wire would
# slow every branch on the net (run 15's ECO raised seven such registers).
set window [expr {0.05 * [sta::time_sta_ui [[sta::find_clock clk] period]]}]
set mean [mean_clock_arrival clk slow]
source $::env(FLOW_DIR)/port_registers.tcl
set raised 0
foreach cell [port_registers] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} continue
  set arrival [sta::time_sta_ui [dict get $arrivals clk slow]]
  if {$arrival <= $mean + 0.7 * $window} continue
  set clock_iterm [$inst findITerm CLK]
  set old_net [$clock_iterm getNet]
  foreach iterm [$old_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match "BUF*" [[$driver getMaster] getName]]} {
      set parent [[$driver findITerm A] getNet]
      set source ""
      foreach parent_iterm [$parent getITerms] {
        if {[$parent_iterm isOutputSignal]} {
          set source [$parent_iterm getInst]
        }
      }
      if {$source eq ""} break
      lassign [$source getLocation] source_x source_y
      lassign [$inst getLocation] x y
      if {abs($source_x - $x) + abs($source_y - $y) > 25000} break
      $clock_iterm disconnect
      $clock_iterm connect $parent
      dict set reconnected [$old_net getName] $old_net
      dict set reconnected [$parent getName] $parent
      puts [format "port register %s: %.1f ps against a mean of %.1f ps, raised one level" \
        [$inst getName] $arrival $mean]
      incr raised
    }
    break
  }
}
puts "eco: $raised late port registers raised"

# slew, hold and setup with the extracted parasitics
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
repair_timing -setup -setup_margin 3 -verbose

# Only new and resized cells may move: the rest are locked while the new
# cells are legalized, a site clear of their routed neighbours. Run 10,
# legalized without padding, left 834 M1 spacing markers that its routing
# had not had before.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a new, resized, moved or reconnected cell are
# routed again, and so are those of the cells in the same row within two
# sites of it. A routed pin beside a new cell can lose its access point, and
# the router then stops (DRT-1231) on a net that the ECO never touched.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  lappend changed $inst
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set reroute [dict create]
foreach inst $changed {
  dict set reroute [$inst getName] $inst
  set box [$inst getBBox]
  set left [expr {[$box xMin] - 2 * $site_width}]
  set right [expr {[$box xMax] + 2 * $site_width}]
  if {![dict exists $rows [$box yMin]]} continue
  foreach neighbour [dict get $rows [$box yMin]] {
    set other [$neighbour getBBox]
    if {[$other xMax] >= $left && [$other xMin] <= $right} {
      dict set reroute [$neighbour getName] $neighbour
    }
  }
}
puts "eco: [llength $changed] changed cells, [dict size $reroute] with their row neighbours"
set touched $reconnected
foreach inst [dict values $reroute] {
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
report_worst_slack -max
report_worst_slack -min
global_route -end_incremental
global_connect

detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
