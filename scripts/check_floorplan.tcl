# Holds the placed database and the flow settings to the floorplan and scan
# targets. FLOORPLAN_ODB and FLOORPLAN_SETTINGS name other inputs.
set results build/flow/results/asap7/yadkin_nfa/base
set odb_file $results/3_place.odb
if {![file exists $odb_file]} {
  set odb_file $results/3_3_place_gp.odb
}
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set odb_file $::env(FLOORPLAN_ODB)
}
set settings_file flow/config.mk
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  set settings_file $::env(FLOORPLAN_SETTINGS)
}

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

# settings
set settings [dict create]
set handle [open $settings_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(?:export\s+|override\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

# the floorplan and scan targets
set target_utilization 0.52
set pins_face_east {MY R180}
set pins_face_west {R0 MX}
set channel_width 70.0
set chain_count 16
set max_signal_layer 7

check {[setting TARGET_UTILIZATION] ne "" && [setting TARGET_UTILIZATION] <= $target_utilization} \
  "settings: utilization target [setting TARGET_UTILIZATION] at most $target_utilization"
check {[setting CORE_ASPECT_RATIO] == 1.3} "settings: aspect ratio [setting CORE_ASPECT_RATIO]"
check {[setting WEST_BANK_ORIENTATION] in $pins_face_east} \
  "settings: west bank column [setting WEST_BANK_ORIENTATION], pins face east"
check {[setting EAST_BANK_ORIENTATION] in $pins_face_west} \
  "settings: east bank column [setting EAST_BANK_ORIENTATION], pins face west"
check {[setting WEST_ZONE_ORIENTATION] in $pins_face_west} \
  "settings: west zone macros [setting WEST_ZONE_ORIENTATION], pins face the west zone logic"
check {abs([setting BANK_CHANNEL_WIDTH] - $channel_width) <= 5} "settings: channel [setting BANK_CHANNEL_WIDTH] um"
check {[setting MACRO_ROWS_HALO_X] > 0 && [setting MACRO_ROWS_HALO_Y] > 0} \
  "settings: macro keep-outs [setting MACRO_ROWS_HALO_X] by [setting MACRO_ROWS_HALO_Y] um"
check {[setting MAX_ROUTING_LAYER] eq "M7"} "settings: top signal layer [setting MAX_ROUTING_LAYER]"
check {[setting SCAN_CHAINS] == $chain_count} "settings: [setting SCAN_CHAINS] scan chains"

# database
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# utilization: cells, taps and macros over the core
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check {$utilization <= $target_utilization} [format "utilization %.1f%% at most %.0f%%" \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
check {abs($aspect - 1.3) < 0.02} [format "core %.1f by %.1f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# macros: columns, orientation and keep-outs
set banks {}
set west_zone {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend banks $inst }
    fakeram_256x64 - fakeregfile_128x64 - fakeregfile_32x46 { lappend west_zone $inst }
  }
}
check {[llength $banks] == 8 && [llength $west_zone] == 3} "[llength $banks] node banks, [llength $west_zone] west zone macros"

set east_column {}
set west_column {}
foreach bank $banks {
  if {[[$bank getBBox] xMax] == [$core xMax]} {
    lappend east_column $bank
  } else {
    lappend west_column $bank
  }
}
check {[llength $east_column] == 4} "[llength $east_column] banks flush with the east core edge"
check {[llength $west_column] == 4} "[llength $west_column] banks in the west column"
set west_left [$core xMax]
set west_right [$core xMin]
foreach bank $west_column {
  set west_left [expr {min($west_left, [[$bank getBBox] xMin])}]
  set west_right [expr {max($west_right, [[$bank getBBox] xMax])}]
  check {[$bank getOrient] in $pins_face_east && [$bank getOrient] eq [setting WEST_BANK_ORIENTATION]} \
    "[$bank getName] [$bank getOrient], pins face east"
}
foreach bank $east_column {
  check {[$bank getOrient] in $pins_face_west && [$bank getOrient] eq [setting EAST_BANK_ORIENTATION]} \
    "[$bank getName] [$bank getOrient], pins face west"
}
set east_left [$core xMax]
foreach bank $east_column {
  set east_left [expr {min($east_left, [[$bank getBBox] xMin])}]
}
set channel [um [expr {$east_left - $west_right}]]
check {abs($channel - $channel_width) <= 5} [format "channel between the bank columns %.1f um" $channel]

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set quarter [expr {[$die dy] / 4}]
foreach inst $west_zone {
  set box [$inst getBBox]
  check {[$box xMax] <= $west_left && [$inst getOrient] in $pins_face_west && [$inst getOrient] eq [setting WEST_ZONE_ORIENTATION]} \
    "[$inst getName] [$inst getOrient] west of the bank columns, pins face the west zone logic"
  check {[$box xMin] - [$core xMin] > [$core dx] / 8 || [$box yMax] < $middle - $quarter || [$box yMin] > $middle + $quarter} \
    "[$inst getName] clear of the middle of the west edge"
}

foreach inst [concat $banks $west_zone] {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  check {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] fixed inside the core"
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo_x && [$row_box xMin] < [$box xMax] + $halo_x &&
        [$row_box yMax] > [$box yMin] - $halo_y + 1 && [$row_box yMin] < [$box yMax] + $halo_y - 1} {
      incr intruders
    }
  }
  check {$halo_x > 0 && $intruders == 0} "[$inst getName] keep-out free of rows"
}

# pins by interface
proc pin_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
set wrong_side {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {[string match credit_in* $name]} {
    set side [expr {[$box yMax] == [$die yMax] ? "north" : "other"}]
    set expected north
  } elseif {[string match credit_out* $name]} {
    set side [expr {[$box yMin] == [$die yMin] ? "south" : "other"}]
    set expected south
  } else {
    set side [expr {[$box xMin] == [$die xMin] ? "west" : "other"}]
    set expected west
  }
  if {$side ne $expected} {
    lappend wrong_side $name
  }
  if {[[$box getTechLayer] getRoutingLevel] > $max_signal_layer} {
    lappend wrong_side $name
  }
}
check {[llength $wrong_side] == 0} "pins on their interface's edge at M7 or below ([llength $wrong_side] misplaced: [lrange $wrong_side 0 4])"

set unaligned 0
foreach bterm [$block getBTerms] {
  if {![regexp {^credit_in_(.*)$} [$bterm getName] -> bit]} continue
  set partner [$block findBTerm "credit_out_$bit"]
  set in_box [pin_box $bterm]
  set out_box [pin_box $partner]
  if {[$in_box xMin] != [$out_box xMin]} {
    incr unaligned
  }
}
check {$unaligned == 0} "through-bus bits in and out at the same x ($unaligned apart)"
set valid_x [[pin_box [$block findBTerm credit_in_valid]] xMin]
check {abs($valid_x - ([$die xMin] + [$die xMax]) / 2) < 0.5 * $dbu} \
  [format "credit_in_valid at the middle of the north edge (%.2f um)" [um $valid_x]]

# routing layers
check {[$block getMaxRoutingLayer] <= $max_signal_layer} "router's top signal layer M[$block getMaxRoutingLayer]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [list [[[ord::get_db] getTech] findLayer M8] [[[ord::get_db] getTech] findLayer M9]] {
    if {[$wire getLength $layer] > 0} {
      incr high_wires
    }
  }
}
check {$high_wires == 0} "no signal wire on M8 or M9 ($high_wires)"

# scan chains: every scan flop on one chain, from scan_in to scan_out
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}

proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} continue
    foreach input {CLK A} {
      set pin [[$iterm getInst] findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set root [clock_root [$pin getNet]]
        break
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# the next scan input or scan output after a net, through buffers only
proc follow {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[string match "BUF*" [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set chains_found 0
set bad_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} continue
  set net [$bterm getNet]
  set length 0
  set last ""
  set domains {}
  while {1} {
    set next [follow $net]
    if {[llength $next] != 1} {
      puts "chain $chain: [llength $next] successors after $length flops"
      break
    }
    if {[string match "*BTerm*" $next]} {
      if {[$next getName] eq "scan_out\[$chain\]"} {
        incr chains_found
      }
      break
    }
    dict incr flops [$next getName]
    dict set domains [clock_root [[$next findITerm CLK] getNet]] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$last ne "" && [string match "*first_stage*" [$last getName]]} {
    lappend bad_ends $chain
  }
  set domains [dict keys $domains]
  set expected [expr {$chain == $chain_count - 1 ? "ring_clk" : "clk"}]
  check {$domains eq $expected} "chain $chain: $length flops on $domains"
}
check {$chains_found == $chain_count} "$chains_found of $chain_count chains run from scan_in to scan_out"
set missing 0
set twice 0
dict for {name count} $flops {
  if {$count == 0} {
    incr missing
  } elseif {$count > 1} {
    incr twice
  }
}
check {$missing == 0 && $twice == 0} "every flop on exactly one chain ([dict size $flops] flops, $missing off, $twice repeated)"
check {[llength $bad_ends] == 0} "no chain ends on a synchronizer's first stage ($bad_ends)"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
