# Threshold-voltage swaps on a routed database. The LVT and SLVT twins of a
# cell share one abstract, pins and obstructions alike, and differ only in
# their implant layers, so a swap changes no wire and needs no routing.
# Only combinational cells on data paths are swapped: no register, clock gate
# or clock-tree cell, so the tree and the registers' own timing stay as built.

proc vt_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc vt_twin {master_name flavor} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base from]} {
    return ""
  }
  if {$from eq $flavor} {
    return ""
  }
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_$flavor]
  if {$cells eq ""} {
    return ""
  }
  return [get_name [lindex $cells 0]]
}

proc vt_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[string match "ICG*" [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# the swappable cells whose outputs lie on the paths that end below a slack
proc vt_path_cells {delay slack_max count flavor} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $slack_max \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $found [$inst getName]] || ![vt_swappable $inst]} continue
      set twin [vt_twin [[$inst getMaster] getName] $flavor]
      if {$twin ne ""} {
        dict set found [$inst getName] [list $inst $twin $pin]
      }
    }
  }
  return $found
}

# After replace_cell this OpenSTA keeps stale delays and worst slacks (a
# trial on run 18's global route read -1,300 ps of setup where the paths, once
# the delays were recomputed, met by 8.5 ps), and the nets on a replaced cell
# may get estimated parasitics in place of the ones loaded. Each round swaps
# on slacks from a full update, with a guard band, and each update first loads
# the parasitics again by vt_parasitics, a command that the caller sets: the
# wires are the same after a swap, so the extraction stays exact.
proc vt_update {label} {
  uplevel #0 $::vt_parasitics
  sta::delays_invalid
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "vt: %s, worst setup %.2f, worst hold %.2f" $label $setup $hold]
  return [list $setup $hold]
}

# Swaps made here, with the master each cell had, and the cells that a swap
# took below a margin, which are never swapped again; clock cells apart
set vt_swapped [dict create]
set vt_frozen [dict create]
set vt_clock_swaps [dict create]
set vt_clock_kept [dict create]

proc vt_swap {name twin} {
  global vt_swapped
  set inst [[ord::get_db_block] findInst $name]
  if {![dict exists $vt_swapped $name]} {
    dict set vt_swapped $name [[$inst getMaster] getName]
  }
  replace_cell $name $twin
}

# Swapped cells on the paths that a round took below a margin go back to
# their old masters and are frozen, until no such path holds one.
proc vt_revert {delay margin label} {
  global vt_swapped vt_frozen
  set total 0
  while 1 {
    set reverted 0
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin \
      -group_path_count 2000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {![dict exists $vt_swapped $name]} continue
        # a hold miss takes back only the faster cells, a setup miss the slower
        set current [[[ord::get_db_block] findInst $name] getMaster]
        if {[$current getName] eq [dict get $vt_swapped $name]} continue
        if {![string match [expr {$delay eq "min" ? "*_SL" : "*_L"}] [$current getName]]} continue
        replace_cell $name [dict get $vt_swapped $name]
        dict unset vt_swapped $name
        dict set vt_frozen $name 1
        incr reverted
        puts "vt: reverted $name ($label)"
      }
    }
    incr total $reverted
    if {$reverted == 0} break
    vt_update "$reverted cells reverted for $label"
  }
  return $total
}

# LVT to SLVT on the failing setup paths, round by round. A cell is swapped
# only where its own worst hold slack exceeds the hold margin by the guard
# band; swaps on the hold paths that a round still breaks are reverted.
proc vt_repair_setup {setup_margin hold_margin guard rounds} {
  global vt_frozen
  lassign [vt_update "setup start"] setup hold
  set hold_floor [expr {min($hold_margin, $hold)}]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells [vt_path_cells max $setup_margin 2000 SL]
    set done 0
    dict for {name entry} $cells {
      lassign $entry inst twin pin
      if {[dict exists $vt_frozen $name]} continue
      if {[get_property $pin slack_min] < $hold_margin + $guard} continue
      puts "vt: setup $name [[$inst getMaster] getName] -> $twin"
      vt_swap $name $twin
      incr done
    }
    vt_update "setup round $round, $done cells swapped"
    set done [expr {$done - [vt_revert min $hold_floor hold]}]
    incr swapped $done
    if {$done <= 0} break
  }
  return $swapped
}

# SLVT back to LVT on the failing hold paths, where the cell's own worst setup
# slack exceeds the setup margin by the guard band; swaps on the setup paths
# that a round breaks are reverted.
proc vt_repair_hold {setup_margin hold_margin guard rounds} {
  global vt_frozen
  lassign [vt_update "hold start"] setup hold
  set setup_floor [expr {min($setup_margin, $setup)}]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells [vt_path_cells min $hold_margin 2000 L]
    set done 0
    dict for {name entry} $cells {
      lassign $entry inst twin pin
      if {[dict exists $vt_frozen $name]} continue
      if {[get_property $pin slack_max] < $setup_margin + $guard} continue
      puts "vt: hold $name [[$inst getMaster] getName] -> $twin"
      vt_swap $name $twin
      incr done
    }
    vt_update "hold round $round, $done cells swapped"
    set done [expr {$done - [vt_revert max $setup_floor setup]}]
    incr swapped $done
    if {$done <= 0} break
  }
  return $swapped
}

# The pins over their slew limit at either corner, from the timer's own report
proc vt_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Drivers of the nets over the slew limit go from LVT to SLVT, whose drive is
# stronger, where the driver's own worst hold slack exceeds the hold margin by
# the guard band. A register may be swapped here; clock cells stay.
proc vt_repair_slew {hold_margin guard rounds} {
  global vt_frozen
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [vt_slew_violators]
    puts "vt: slew round $round, [llength $pins] pins over the limit"
    set done 0
    set seen [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        set inst_name [$inst getName]
        if {[dict exists $seen $inst_name] || [dict exists $vt_frozen $inst_name]} continue
        dict set seen $inst_name 1
        set master [$inst getMaster]
        if {![vt_swappable $inst] && !([$master isSequential] && ![string match "ICG*" [$master getName]])} continue
        set twin [vt_twin [$master getName] SL]
        if {$twin eq ""} continue
        if {[get_property $driver slack_min] < $hold_margin + $guard} continue
        puts "vt: slew $inst_name [[$inst getMaster] getName] -> $twin for $name"
        vt_swap $inst_name $twin
        incr done
      }
    }
    incr swapped $done
    vt_update "slew round $round, $done cells swapped"
    if {$done == 0} break
  }
  puts "vt: [llength [vt_slew_violators]] pins over the slew limit after the slew rounds"
  return $swapped
}

# the register clock pins under a clock net, through buffers, inverters and
# clock gates
proc vt_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
      lappend sinks [$inst getName]
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend sinks {*}[vt_clock_sinks [$out getNet]]
      }
    }
  }
  return $sinks
}

# the clock cells above a register, nearest first, to the root
proc vt_clock_path {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} break
    lappend cells $driver
    set iterm "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
  }
  return $cells
}

# Registers that miss hold and have no SLVT cell on their data path to give
# back, such as the through bus's stage-one registers behind their gates'
# delay buffers, are clocked earlier: each LVT clock cell above them goes to
# SLVT, from the register up to the first cell with more than a gated group's
# registers under it (80). On run 18 a rule that stopped at the first cell
# whose registers mostly met hold left one group's gate and delay buffers
# alone, and a scan input into that group missed hold by 12.4 ps at SS. A
# round whose setup falls below the floor is undone and ends the repair.
proc vt_repair_hold_clock {setup_margin hold_margin rounds} {
  global vt_clock_swaps vt_clock_kept
  lassign [vt_update "clock hold start"] setup hold
  set setup_floor [expr {min($setup_margin, $setup)}]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set failing [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
      -group_path_count 5000 -endpoint_path_count 1] {
      if {[catch {get_cells -of_objects [get_property $path_end endpoint]} cell] || $cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set failing [$inst getName] $inst
      }
    }
    puts "vt: clock hold round $round, [dict size $failing] registers below the hold margin"
    set round_swaps [dict create]
    dict for {name inst} $failing {
      foreach cell [vt_clock_path $inst] {
        set cell_name [$cell getName]
        set sinks [vt_clock_sinks [vt_output_net $cell]]
        if {[llength $sinks] > 80} break
        set missing 0
        foreach sink $sinks {
          if {[dict exists $failing $sink]} {
            incr missing
          }
        }
        if {[dict exists $vt_clock_swaps $cell_name] || [dict exists $round_swaps $cell_name]} continue
        if {[dict exists $vt_clock_kept $cell_name]} continue
        set twin [vt_twin [[$cell getMaster] getName] SL]
        if {$twin eq ""} continue
        dict set round_swaps $cell_name [[$cell getMaster] getName]
        puts "vt: clock $cell_name [[$cell getMaster] getName] -> $twin ($missing of [llength $sinks] registers miss hold)"
        replace_cell $cell_name $twin
      }
    }
    if {[dict size $round_swaps] == 0} break
    lassign [vt_update "clock hold round $round, [dict size $round_swaps] cells swapped"] setup hold

    # an SLVT clock cell moves every port register below it earlier
    set undone 0
    dict for {name off} [vt_port_misses $::vt_port_limit] {
      if {$off > 0} continue
      foreach cell [vt_clock_path [[ord::get_db_block] findInst $name]] {
        set cell_name [$cell getName]
        if {![dict exists $round_swaps $cell_name]} continue
        replace_cell $cell_name [dict get $round_swaps $cell_name]
        dict unset round_swaps $cell_name
        dict set vt_clock_kept $cell_name 1
        incr undone
      }
    }
    if {$undone > 0} {
      lassign [vt_update "clock hold round $round, $undone swaps undone for early port registers"] setup hold
    }
    if {$setup < $setup_floor} {
      dict for {cell_name old} $round_swaps {
        replace_cell $cell_name $old
      }
      vt_update "clock hold round $round undone for setup"
      break
    }
    set vt_clock_swaps [dict merge $vt_clock_swaps $round_swaps]
    incr swapped [dict size $round_swaps]
  }
  return $swapped
}

# Port registers' clock arrivals against the mean of every register, in ps,
# the worst over the loaded corners, as sign-off takes the port window. The
# list of port registers is set once by the caller (vt_port_cells).
proc vt_port_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets [dict create]
  foreach cell $::vt_port_cells {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$pin eq "" || ![dict exists $pins $pin]} continue
    set worst 0.0
    dict for {corner time} [dict get $pins $pin] {
      set off [expr {($time - [dict get $means $corner]) * 1e12}]
      if {abs($off) > abs($worst)} {
        set worst $off
      }
    }
    dict set offsets [[sta::sta_to_db_inst $cell] getName] $worst
  }
  return $offsets
}

proc vt_port_misses {limit} {
  set misses [dict create]
  dict for {name off} [vt_port_offsets] {
    if {abs($off) > $limit} {
      dict set misses $name $off
    }
  }
  return $misses
}

proc vt_port_report {label} {
  set worst 0.0
  set worst_name ""
  dict for {name off} [vt_port_offsets] {
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name $name
    }
  }
  puts [format "vt: %s, port registers within %.1f ps of the mean (worst %s)" $label [expr {abs($worst)}] $worst_name]
  return [expr {abs($worst)}]
}

# Port registers outside the window less a guard band are moved back by
# their clock cells alone: a late one gets SLVT clock cells, nearest first,
# an early one loses the SLVT swaps made above it. A swap that takes another
# port register out of the band is undone and not tried again.
proc vt_repair_port_window {limit rounds} {
  global vt_clock_swaps
  set done 0
  set tried [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set misses [vt_port_misses $limit]
    puts "vt: port window round $round, [dict size $misses] port registers over $limit ps"
    if {[dict size $misses] == 0} break
    set changed 0
    dict for {name off} $misses {
      set inst [[ord::get_db_block] findInst $name]
      foreach cell [vt_clock_path $inst] {
        set cell_name [$cell getName]
        if {[dict exists $tried $cell_name]} continue
        if {[llength [vt_clock_sinks [vt_output_net $cell]]] > 80} break
        set master [[$cell getMaster] getName]
        if {$off > 0} {
          set twin [vt_twin $master SL]
        } elseif {[dict exists $vt_clock_swaps $cell_name]} {
          set twin [dict get $vt_clock_swaps $cell_name]
        } else {
          set twin ""
        }
        if {$twin eq ""} continue
        dict set tried $cell_name 1
        replace_cell $cell_name $twin
        vt_update "port window: $cell_name $master -> $twin for $name ([format %.1f $off] ps)"
        set others [dict filter [vt_port_misses $limit] script {other value} {expr {![dict exists $misses $other]}}]
        if {[dict size $others] > 0} {
          replace_cell $cell_name $master
          vt_update "port window: $cell_name back, [dict size $others] other port registers left the band"
          continue
        }
        if {$off > 0} {
          dict set vt_clock_swaps $cell_name $master
        } else {
          dict unset vt_clock_swaps $cell_name
        }
        incr changed
        incr done
        break
      }
    }
    if {$changed == 0} break
  }
  return $done
}
