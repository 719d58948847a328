# Clock pins that global route's parasitics read slow. The clock-tree stage
# splits long leaves by distance alone, and on run 20 two of its new buffers
# took far registers that lay on opposite sides of the leaf driver (62 um east
# and 27 um west of one), which left register clock pins at up to 79 ps at
# the slow corner on the estimates, where sign-off allows 60 ps at TT. Here
# each register clock pin over 45 ps at the slow corner on global-route
# parasitics, with the other slow pins of its net within 15 um and the
# registers within 8 um of them, gets a BUFx4 of its own halfway between the
# net's driver and their centre, and the nets that changed are routed
# globally again. The hold step (flow/grt_hold.tcl) follows in a session of
# its own, which reads the new buffers' parasitics.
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

set slew_limit 45.0
set cluster_distance 15.0
set near_distance 8.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A port register keeps its place in the tree: a buffer of its own would
# clock it one stage later than the registers that set the port window.
source $::env(FLOW_DIR)/port_registers.tcl
set ::port_cells [dict create]
foreach cell [port_registers] {
  dict set ::port_cells [[sta::sta_to_db_inst $cell] getName] 1
}

proc slow_clock_pins {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match "SDF*" [[$inst getMaster] getName]]} continue
    if {[dict exists $::port_cells [$inst getName]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend found [list $inst $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc worst_register_clock_slew {} {
  set worst 0.0
  set name ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set name [get_full_name $pin]
    }
  }
  return [format "%.1f ps at %s" $worst $name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

puts "grt_clock: worst register clock slew [worst_register_clock_slew] before"

# Late port registers. The tree stage balances them on placement estimates,
# where a trunk wire reads light: run 32 read the worklist's candidate group
# 84 ps after the mean here, behind a trunk buffer at 128 ps (66 ps on run
# 30), and run 31, the same build, 88 ps at sign-off. A gate whose port registers
# are late moves onto the input net of the buffer that drives it, and a late
# register without such a gate moves up the same way.
proc clock_pin_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

proc gate_above {inst} {
  set iterm [$inst findITerm CLK]
  while {[set driver [net_driver [$iterm getNet]]] ne ""} {
    if {[string match "ICG*" [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![string match "BUF*" [[$driver getMaster] getName]]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

set port_late [expr {0.05 * [sta::time_sta_ui [[sta::find_clock clk] period]] - 10.0}]
set mean [mean_clock_arrival clk slow]
set late_gates [dict create]
set gate_ports [dict create]
set late_registers {}
foreach name [dict keys $::port_cells] {
  set inst [$block findInst $name]
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  set pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "name == CLK"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} continue
  set arrival [sta::time_sta_ui [dict get $arrivals clk slow]]
  set gate [gate_above $inst]
  if {$gate ne ""} {
    dict incr gate_ports [$gate getName]
  }
  if {$arrival <= $mean + $port_late} continue
  puts [format "grt_clock: port register %s at %.1f ps, mean %.1f ps" $name $arrival $mean]
  if {$gate ne ""} {
    dict lappend late_gates [$gate getName] $inst
  } else {
    lappend late_registers $inst
  }
}
set late_pins {}
dict for {gate_name insts} $late_gates {
  if {2 * [llength $insts] > [dict get $gate_ports $gate_name]} {
    lappend late_pins [[$block findInst $gate_name] findITerm CLK]
  } else {
    lappend late_pins {*}[lmap inst $insts {$inst findITerm CLK}]
  }
}
set slow [slow_clock_pins $slew_limit]
set by_net [dict create]
foreach entry $slow {
  lassign $entry inst slew
  set net [[$inst findITerm CLK] getNet]
  dict lappend by_net [$net getName] $inst
}
set split 0
set moved 0
global_route -start_incremental
dict for {net_name insts} $by_net {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  set assigned [dict create]
  foreach seed $insts {
    if {[dict exists $assigned [$seed getName]]} continue
    lassign [$seed getLocation] seed_x seed_y
    set cluster {}
    foreach inst $insts {
      if {[dict exists $assigned [$inst getName]]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $cluster_distance * $dbu} {
        lappend cluster $inst
        dict set assigned [$inst getName] 1
      }
    }
    set group $cluster
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set load [$iterm getInst]
      if {[dict exists $assigned [$load getName]] || ![string match "SDF*" [[$load getMaster] getName]]} continue
      if {[dict exists $::port_cells [$load getName]]} continue
      lassign [$load getLocation] x y
      foreach member $cluster {
        lassign [$member getLocation] member_x member_y
        if {abs($x - $member_x) + abs($y - $member_y) <= $near_distance * $dbu} {
          lappend group $load
          dict set assigned [$load getName] 1
          break
        }
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set name "grt_clock_$split"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach inst $group {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $output
    }
    set x [expr {($driver_x + $centre_x) / 2 / $dbu}]
    set y [expr {($driver_y + $centre_y) / 2 / $dbu}]
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "grt_clock: %s drives %d registers of %s from (%.1f, %.1f)" $name [llength $group] $net_name $x $y]
    incr split
    incr moved [llength $group]
  }
}
set raised 0
foreach iterm $late_pins {
  set driver [clock_pin_driver $iterm]
  if {$driver eq ""} continue
  set old [$iterm getNet]
  set parent [[$driver findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  puts [format "grt_clock: %s moved from %s to %s" [[$iterm getInst] getName] [$old getName] [$parent getName]]
  incr raised
}

detailed_placement
global_route -end_incremental
if {$raised > 0} {
  estimate_parasitics -global_routing
  set mean [mean_clock_arrival clk slow]
  set worst 0.0
  foreach name [dict keys $::port_cells] {
    if {![string match "SDF*" [[[$block findInst $name] getMaster] getName]]} continue
    set pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "name == CLK"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk slow]} continue
    set worst [expr {max($worst, abs([sta::time_sta_ui [dict get $arrivals clk slow]] - $mean))}]
  }
  puts [format "grt_clock: %d clock pins moved up, port registers within %.1f ps of the mean %.1f ps" $raised $worst $mean]
}
if {$split > 0 || $raised > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}
puts "grt_clock: finished, $split clock buffers, $moved registers moved"
