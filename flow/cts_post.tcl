set block [ord::get_db_block]

# Each SRAM clock pin gets a buffer beside it, driven from the input of the
# nearest leaf buffer of the register tree that grew from the pin's old net,
# so it sits as deep in the tree as the registers around it. A leaf behind a
# clock gate never serves, since it would gate the SRAM too.
proc tree_source {net} {
  global tree_sources
  if {[info exists tree_sources($net)]} {
    return $tree_sources($net)
  }
  set source $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match "BUF*" [[$driver getMaster] getName]]} {
      set source [tree_source [[$driver findITerm A] getNet]]
    }
  }
  set tree_sources($net) $source
  return $source
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf*" [$inst getName]] || [$inst findITerm Y] eq "NULL"} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $inst [tree_source [[$inst findITerm A] getNet]]]
      break
    }
  }
}
set hung 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 0
  foreach candidate $leaves {
    lassign $candidate leaf source
    if {$source ne $old_net} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no register tree grew from the clock net of [[$iterm getInst] getName]"
  }
  set name "sram_clock_buffer_$hung"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  incr hung
}
puts "clock tree: $hung SRAM clock pins hung on the register tree"
global_connect

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# The tree builder leaves many branch buffers on the die's centre line, up to
# 100 um from the registers they drive (run 15: 41 such buffers, and 70 clock
# pins over the slew limit once routed, up to 125 ps at a leaf). Each clock
# buffer whose loads lie more than 30 um away moves to the centre of its
# loads, leaves first, so that the long wire is driven from the level above.
proc clock_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]] || [string match "sram_clock_buffer*" [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    lappend found $inst
  }
  return $found
}

proc relocate_clock_buffers {} {
  set moved 0
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [clock_buffers] {
      lassign [$inst getLocation] buffer_x buffer_y
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      set farthest 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        set farthest [expr {max($farthest, abs($x - $buffer_x) + abs($y - $buffer_y))}]
      }
      if {$count == 0} continue
      set x [expr {int($sum_x / $count)}]
      set y [expr {int($sum_y / $count)}]
      if {$farthest > 30000 && abs($x - $buffer_x) + abs($y - $buffer_y) > 10000} {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  return $moved
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
puts "clock tree: [relocate_clock_buffers] clock buffer moves towards their loads"

# Long clock leaves. Routed and extracted, run 18's 11 register clock pins
# over the 60 ps limit at TT (up to 104 ps) lay 30 to 57 um from their leaf
# driver, seven of them behind a BUFx12 with 13 to 23 ps at its input, so the
# wire's own resistance set their slew; this stage's estimate had read all of
# them under 50 ps at the slow corner. A leaf's registers more than 25 um from
# its driver, with the registers within 8 um of them, are driven from a BUFx4
# of their own halfway between the driver and their centre, so that neither
# half of the wire is long.
proc split_long_leaves {limit near} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit * $dbu}]
  set near [expr {$near * $dbu}]
  set split 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far $load
      }
    }
    if {[llength $far] == 0} continue
    set group {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load iterm x y
      foreach other $far {
        lassign $other other_iterm other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $near} {
          lappend group $iterm
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          break
        }
      }
    }
    set name "leaf_split_$split"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    $buffer setLocation [expr {int(($driver_x + $centre_x) / 2)}] [expr {int(($driver_y + $centre_y) / 2)}]
    $buffer setPlacementStatus PLACED
    incr split
    incr moved [llength $group]
  }
  if {$split > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  return [list $split $moved]
}
lassign [split_long_leaves 25.0 8.0] split moved
puts "clock tree: $split long leaves split, $moved registers on the new buffers"

# clock arrival at a pin at the slow corner, in ps
proc slow_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

# An SRAM clocked after the registers around it needs hold buffers on every
# input. Its clock buffer moves up the tree one level a round while the pin is
# clocked more than 10 ps after the mean.
proc sram_clock_pin {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
  return ""
}
set lifted 0
for {set round 0} {$round < 4} {incr round} {
  set mean [mean_clock_arrival clk slow]
  set moved 0
  for {set index 0} {$index < $hung} {incr index} {
    set buffer [$block findInst "sram_clock_buffer_$index"]
    set arrival [slow_arrival [sram_clock_pin $buffer]]
    if {$arrival eq "" || $arrival <= $mean + 10.0} continue
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match "BUF*" [[$driver getMaster] getName]]} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        incr moved
      }
    }
  }
  if {$moved == 0} break
  incr lifted $moved
  estimate_parasitics -placement
}
set mean [mean_clock_arrival clk slow]
for {set index 0} {$index < $hung} {incr index} {
  set buffer [$block findInst "sram_clock_buffer_$index"]
  puts [format "SRAM clock %s: %.1f ps, mean %.1f ps" [get_full_name [sram_clock_pin $buffer]] \
    [slow_arrival [sram_clock_pin $buffer]] $mean]
}
puts "clock tree: SRAM clock buffers lifted $lifted levels in all"

# A clock gate enabled from a port clocks ahead of its registers, while the
# port budget counts from the mean arrival. Buffers ahead of the gate move the
# gate and its registers together towards the mean, one round at a time and
# measured again after each, but never take the registers, which the port
# window holds, more than a quarter of the window past the mean.
proc registers_behind {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match "SDF*" [[$load getMaster] getName]]} {
        lappend found [get_pins -of_objects [get_cells [$load getName]] -filter "name == CLK"]
      } elseif {[string match "BUF*" [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc gate_arrivals {gate} {
  set arrivals [lsearch -all -inline -not [lmap pin [registers_behind $gate] {slow_arrival $pin}] ""]
  set gate_clock [get_pins -of_objects [get_cells [$gate getName]] -filter "name == CLK"]
  set gate_arrival [slow_arrival $gate_clock]
  if {[llength $arrivals] == 0 || $gate_arrival eq ""} {
    return {}
  }
  return [list $gate_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# puts a BUFx2 at an instance's clock pin, beside the instance
proc delay_clock_pin {inst name} {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm CLK]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Lean bus branches. The tree builder puts two levels of BUFx12 and BUFx8
# and six or seven dummy loads under each through-bus gate, 83 ps from the
# gate to its 72 registers, and they switch in every cycle while the bus
# carries credits. In the lean flow each gate drives one level of BUFx4
# instead, one buffer for each 18 registers in order along the band.
set bus_lean $::env(BUS_LEAN)
set bus_gates {}
set bus_leaves 0
if {$bus_lean} {
  set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set removed_cells 0
  foreach gate [$block getInsts] {
    if {![string match "u_credit_pipe.*" [$gate getName]] || ![string match "ICG*" [[$gate getMaster] getName]]} continue
    lappend bus_gates $gate
    set gated [[$gate findITerm GCLK] getNet]
    set registers {}
    set branch_cells {}
    set branch_nets {}
    set nets [list $gated]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match "SDF*" [[$load getMaster] getName]]} {
          lappend registers $load
          continue
        }
        lappend branch_cells $load
        set output [$load findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend branch_nets [$output getNet]
          lappend nets [$output getNet]
        }
      }
    }
    set registers [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $registers]
    set count [expr {int(ceil([llength $registers] / 18.0))}]
    for {set leaf 0} {$leaf < $count} {incr leaf} {
      set first [expr {$leaf * [llength $registers] / $count}]
      set last [expr {($leaf + 1) * [llength $registers] / $count - 1}]
      set name "bus_leaf_$bus_leaves"
      set buffer [odb::dbInst_create $block $leaf_master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach register [lrange $registers $first $last] {
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        lassign [$register getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set size [expr {$last - $first + 1}]
      $buffer setLocation [expr {int($sum_x / $size)}] [expr {int($sum_y / $size)}]
      $buffer setPlacementStatus PLACED
      incr bus_leaves
    }
    foreach cell $branch_cells {
      odb::dbInst_destroy $cell
      incr removed_cells
    }
    foreach net $branch_nets {
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement
  puts "clock tree: $bus_leaves BUFx4 leaves under [llength $bus_gates] bus gates, $removed_cells branch buffers and dummy loads removed"

  # Stage one is clocked 25 ps before the mean arrival, so that its bare
  # input paths need fewer hold cells, and stage two 10 ps before it, so
  # that the crossing launched from stage one keeps its hold. At the fast
  # corner the 5% derates take about 20 ps of that offset, so many inputs
  # still get a delay cell. A gate whose registers are more than 10 ps late moves one
  # level up the tree, and then a gate more than 10 ps early gets a BUFx2
  # ahead of it, measured again after each round.
  proc bus_target {gate} {
    return [expr {[string match "*stage1*" [$gate getName]] ? -25.0 : -10.0}]
  }
  set bus_raised 0
  for {set round 0} {$round < 3} {incr round} {
    set mean [mean_clock_arrival clk slow]
    set moved 0
    foreach gate $bus_gates {
      lassign [gate_arrivals $gate] gate_arrival register_arrival
      if {$register_arrival eq "" || $register_arrival - $mean - [bus_target $gate] <= 10.0} continue
      set clock_pin [$gate findITerm CLK]
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {![string match "BUF*" [[$driver getMaster] getName]]} continue
      set parent [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $parent
      incr moved
    }
    if {$moved == 0} break
    incr bus_raised $moved
    estimate_parasitics -placement
  }
  set bus_delayed 0
  for {set round 0} {$round < 4} {incr round} {
    set mean [mean_clock_arrival clk slow]
    set moved 0
    foreach gate $bus_gates {
      lassign [gate_arrivals $gate] gate_arrival register_arrival
      if {$register_arrival eq "" || $register_arrival - $mean - [bus_target $gate] >= -10.0} continue
      delay_clock_pin $gate "bus_gate_delay_$bus_delayed"
      incr bus_delayed
      incr moved
    }
    if {$moved == 0} break
    estimate_parasitics -placement
  }
  set mean [mean_clock_arrival clk slow]
  foreach gate $bus_gates {
    lassign [gate_arrivals $gate] gate_arrival register_arrival
    puts [format "bus gate %s: gate %+.1f, registers %+.1f ps from the mean %.1f ps, target %+.1f" [$gate getName] \
      [expr {$gate_arrival - $mean}] [expr {$register_arrival - $mean}] $mean [bus_target $gate]]
  }
  puts "clock tree: $bus_raised bus gate moves up the tree, $bus_delayed delay buffers ahead of bus gates"
}

set gates [get_cells -filter "ref_name =~ ICG*" *]
set enables [get_pins -of_objects $gates -filter "name == ENA"]
set port_gates {}
foreach path [find_timing_paths -from [get_ports {s_axis_* m_axis_tready credit_in_*}] -to $enables \
  -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set gate [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
  # lean bus: the bus gates keep the arrivals set above
  if {$gate in $bus_gates} continue
  lappend port_gates $gate
}

set window [expr {0.05 * [sta::time_sta_ui [[sta::find_clock clk] period]]}]
set inserted 0
for {set round 0} {$round < 8} {incr round} {
  set mean [mean_clock_arrival clk slow]
  set moved 0
  foreach gate $port_gates {
    set arrivals [gate_arrivals $gate]
    if {$arrivals eq ""} continue
    lassign $arrivals gate_arrival register_arrival
    if {$gate_arrival + $register_arrival >= 2 * $mean || $register_arrival > $mean + $window / 4} continue
    delay_clock_pin $gate "gate_delay_${inserted}"
    incr inserted
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
}
set mean [mean_clock_arrival clk slow]
foreach gate $port_gates {
  lassign [gate_arrivals $gate] gate_arrival register_arrival
  puts [format "port gate %s: gate %.1f, registers %.1f, mean %.1f ps" [$gate getName] $gate_arrival $register_arrival $mean]
}
puts "clock tree: $inserted delay buffers ahead of port gates"

# A port register clocked more than 30% of the window after the mean is
# clocked earlier, and measured again, up to two rounds. Where the register
# lies behind a clock gate whose registers are late on average, the gate moves
# one level up its branch, onto the input of the buffer that drove it, and
# takes its registers along. Otherwise the register itself moves, and no net
# takes more than 12 registers a round, so that a branch is not slowed by
# what it gains. This runs after the SRAM clock buffers have moved, since
# they load the trunk and move the mean (run 11: nine port registers up to
# 62 ps late when they were balanced first). Routed, the late port registers
# came 25 ps later against the mean than on these estimates (runs 9 and 11),
# so the threshold is low.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      return $driver
    }
    if {![string match "BUF*" $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# moves a clock pin onto the input net of the buffer that drives it
proc raise_pin {iterm} {
  global raised_pins
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
    return ""
  }
  set old [$iterm getNet]
  set parent [[$driver findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  lappend raised_pins [list $iterm $old $parent]
  return $parent
}

# A raised pin can be far from its new driver. Run 15 hung 12 port registers
# across the die on the register tree's root net and seven clock gates on a
# third-level net, which left 118 to 140 ps of slew on every branch below
# them once routed, and made the registers there later, not earlier. Every
# raised pin on a net whose slowest clock pin passes 45 ps on these estimates
# goes back to its old net, and is not raised again.
proc worst_clock_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc undo_slow_raises {} {
  global raised_pins kept_down
  set nets [dict create]
  foreach entry $raised_pins {
    dict set nets [[lindex $entry 2] getName] [lindex $entry 2]
  }
  set undone 0
  dict for {name net} $nets {
    if {[worst_clock_slew $net] <= 45.0} continue
    foreach entry $raised_pins {
      lassign $entry iterm old parent
      if {$parent ne $net || [$iterm getNet] ne $net} continue
      $iterm disconnect
      $iterm connect $old
      dict set kept_down [[$iterm getInst] getName] 1
      incr undone
    }
  }
  set raised_pins {}
  if {$undone > 0} {
    estimate_parasitics -placement
  }
  return $undone
}

source $::env(FLOW_DIR)/port_registers.tcl
set port_cells {}
foreach cell [port_registers] {
  if {[string match "SDF*" [[[sta::sta_to_db_inst $cell] getMaster] getName]]} {
    lappend port_cells $cell
  }
}
set raised_pins {}
set kept_down [dict create]
set raised_registers 0
set raised_gates 0
set undone 0
for {set round 0} {$round < 2} {incr round} {
  set mean [mean_clock_arrival clk slow]
  set late_gates [dict create]
  set late_registers {}
  foreach cell $port_cells {
    set arrival [slow_arrival [get_pins -of_objects $cell -filter "name == CLK"]]
    if {$arrival eq "" || $arrival <= $mean + 0.3 * $window} continue
    set inst [sta::sta_to_db_inst $cell]
    set gate [gate_above $inst]
    if {$gate ne ""} {
      lassign [gate_arrivals $gate] gate_arrival register_arrival
      if {$register_arrival ne "" && $register_arrival > $mean + 0.3 * $window} {
        dict set late_gates [$gate getName] $gate
        continue
      }
    }
    lappend late_registers $inst
  }
  set moved 0
  foreach gate [dict values $late_gates] {
    if {[dict exists $kept_down [$gate getName]]} continue
    if {[raise_pin [$gate findITerm CLK]] ne ""} {
      incr raised_gates
      incr moved
    }
  }
  set added [dict create]
  foreach inst $late_registers {
    if {[gate_above $inst] ne "" && [dict exists $late_gates [[gate_above $inst] getName]]} continue
    if {[dict exists $kept_down [$inst getName]]} continue
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    if {[dict exists $added [$parent getName]] && [dict get $added [$parent getName]] >= 12} continue
    dict incr added [$parent getName]
    raise_pin [$inst findITerm CLK]
    incr raised_registers
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
  incr undone [undo_slow_raises]
}
puts "clock tree: $raised_gates port gates and $raised_registers port registers moved up their branches, $undone of them put back for slew"

# An ungated port register that is still late gets a branch of its own: a
# buffer on the ancestor net whose arrival, with the buffer
# and the wire to the register (about 30 ps and 0.3 ps/um at the slow
# corner), comes nearest the mean. The long wire then hangs on that buffer
# alone. Registers within 30 um of each other on one tap share the buffer.
set mean [mean_clock_arrival clk slow]
set branches 0
set branch_sites {}
foreach cell $port_cells {
  set arrival [slow_arrival [get_pins -of_objects $cell -filter "name == CLK"]]
  if {$arrival eq "" || $arrival <= $mean + 0.3 * $window} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[gate_above $inst] ne ""} continue
  lassign [$inst getLocation] x y
  set net [[$inst findITerm CLK] getNet]
  set tap ""
  set best_error [expr {$arrival - $mean}]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} break
    set input [get_pins -of_objects [get_cells [$driver getName]] -filter "name == A"]
    set tap_arrival [slow_arrival $input]
    if {$tap_arrival eq ""} break
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
    set estimate [expr {$tap_arrival + 30.0 + 0.3 * $distance}]
    set net [[$driver findITerm A] getNet]
    if {abs($estimate - $mean) < $best_error} {
      set best_error [expr {abs($estimate - $mean)}]
      set tap [list $net $driver_x $driver_y]
    }
  }
  if {$tap eq ""} continue
  lassign $tap net driver_x driver_y
  set shared ""
  foreach site $branch_sites {
    lassign $site site_net site_x site_y site_output
    if {$site_net eq $net && abs($site_x - $x) + abs($site_y - $y) <= 30000} {
      set shared $site_output
      break
    }
  }
  if {$shared ne ""} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $shared
    continue
  }
  set name "port_branch_$branches"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $output
  # beside the tap driver, or halfway to the register when that is more than
  # 40 um away: a BUFx12 at the driver's end of a 100 um wire left 134 ps of
  # slew at the register (clock-only trial of the barred-cell placement)
  if {abs($driver_x - $x) + abs($driver_y - $y) > 40000} {
    $buffer setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
  } else {
    $buffer setLocation $driver_x $driver_y
  }
  $buffer setPlacementStatus PLACED
  lappend branch_sites [list $net $x $y $output]
  incr branches
}
if {$branches > 0} {
  detailed_placement
  estimate_parasitics -placement
}
puts "clock tree: $branches late port registers given branches of their own"

# Early gated port registers. Run 20 put a BUFx2 at the clock pin of each of
# the 72 stage-two registers of one through-bus group, 46.5 to 48.4 ps before
# the mean, and those 72 buffers within about 10 um made the worst VDD drop
# (2.71% against 2.4%). A clock gate whose registers include an early port
# register and are on average more than half the window before the mean gets
# one BUFx2 ahead of its clock pin instead, measured again after each round.
set gate_delayed 0
for {set round 0} {$round < 3} {incr round} {
  set mean [mean_clock_arrival clk slow]
  set early_gates [dict create]
  foreach cell $port_cells {
    set arrival [slow_arrival [get_pins -of_objects $cell -filter "name == CLK"]]
    if {$arrival eq "" || $arrival >= $mean - 0.7 * $window} continue
    set gate [gate_above [sta::sta_to_db_inst $cell]]
    if {$gate ne ""} {
      dict set early_gates [$gate getName] $gate
    }
  }
  set added 0
  foreach gate [dict values $early_gates] {
    lassign [gate_arrivals $gate] gate_arrival register_arrival
    if {$register_arrival eq "" || $register_arrival >= $mean - 0.5 * $window} continue
    puts [format "clock tree: gate %s with registers %.1f ps before the mean %.1f ps, delayed by early_gate_delay_%d" \
      [$gate getName] [expr {$mean - $register_arrival}] $mean $gate_delayed]
    delay_clock_pin $gate "early_gate_delay_$gate_delayed"
    incr gate_delayed
    incr added
  }
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}
puts "clock tree: $gate_delayed delay buffers ahead of gates with early port registers"

# Early port registers. Run 18's sign-off read three visited-filter slices of
# bank 4 54.8 ps before the mean arrival at the slow corner, 5 ps earlier than
# this stage's estimate, under a tree that has no slower cell to give. A
# register clocked more than 70% of the window before the mean gets a BUFx2 at
# its clock pin, which took one of them 18.9 ps later on run 19's extraction.
# A second round takes the registers that the first made earlier by
# unloading their leaf.
set delayed 0
for {set round 0} {$round < 2} {incr round} {
  set mean [mean_clock_arrival clk slow]
  set added 0
  foreach cell $port_cells {
    set arrival [slow_arrival [get_pins -of_objects $cell -filter "name == CLK"]]
    if {$arrival eq "" || $arrival >= $mean - 0.7 * $window} continue
    set name "port_delay_$delayed"
    delay_clock_pin [sta::sta_to_db_inst $cell] $name
    puts [format "clock tree: port register %s %.1f ps before the mean %.1f ps, delayed by %s" \
      [get_full_name $cell] [expr {$mean - $arrival}] $mean $name]
    incr delayed
    incr added
  }
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}
puts "clock tree: $delayed early port registers delayed"

# Useful skew at the worklist's candidate registers. Their inputs come from
# step-control registers clocked about 250 ps after the candidate gate, and
# they missed setup by 21 ps at sign-off (run 45), while the paths from them
# to other registers kept 129 ps on these estimates. Their gate gets BUFx2
# ahead of its clock pin until it is clocked CANDIDATE_SKEW ps later,
# measured after each buffer.
proc paths_out_slack {gate cells} {
  set own [dict create [$gate getName] 1]
  foreach cell $cells {
    dict set own [get_full_name $cell] 1
  }
  foreach path [find_timing_paths -from $cells -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![catch {get_cells -of_objects $endpoint} cell] && [dict exists $own [get_full_name $cell]]} continue
    return [get_property $path slack]
  }
  return ""
}
set skew_gate [$block findInst u_worklist.u_candidate_gate.u_icg]
if {$skew_gate eq "NULL"} {
  error "no candidate gate for the useful skew"
}
set skew_clock [get_pins -of_objects [get_cells [$skew_gate getName]] -filter "name == CLK"]
set skew_cells [get_cells -of_objects [registers_behind $skew_gate]]
set mean [mean_clock_arrival clk slow]
set skew_start [slow_arrival $skew_clock]
set skew_out [paths_out_slack $skew_gate $skew_cells]
set skew_buffers 0
while {$skew_buffers < 6} {
  set mean [mean_clock_arrival clk slow]
  if {[slow_arrival $skew_clock] - $skew_start >= $::env(CANDIDATE_SKEW)} break
  delay_clock_pin $skew_gate "candidate_skew_$skew_buffers"
  incr skew_buffers
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
puts [format "clock tree: candidate gate %.1f ps later with %d buffers, registers behind it at %.1f ps against the mean %.1f ps, paths out of them %.1f ps before and %.1f ps after" \
  [expr {[slow_arrival $skew_clock] - $skew_start}] $skew_buffers [lindex [gate_arrivals $skew_gate] 1] $mean \
  $skew_out [paths_out_slack $skew_gate $skew_cells]]

# trunk buffers sized to their loads (TRUNK_SIZING=1)
if {$::env(TRUNK_SIZING)} {
  source $::env(FLOW_DIR)/trunk_sizing.tcl
}
set mean [mean_clock_arrival clk slow]
set latest 0.0
foreach cell $port_cells {
  set arrival [slow_arrival [get_pins -of_objects $cell -filter "name == CLK"]]
  if {$arrival ne "" && abs($arrival - $mean) > abs($latest)} {
    set latest [expr {$arrival - $mean}]
    set latest_cell [get_full_name $cell]
  }
}
if {[info exists latest_cell]} {
  puts [format "clock tree: port registers within %.1f ps of the mean %.1f ps (worst %s)" $latest $mean $latest_cell]
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew

# setup and hold at both corners; hold repair may use the kit's delay cells,
# which the list of unused cells bars for synthesis, so that fewer cells crowd
# the SRAM pin edges
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
