# usage: BIN_MAP_DB=X.odb [BIN_MAP_TRACE="col,row ..."] openroad -exit scripts/bin_map.tcl
# Maps standard cells in 10 um bins: count, cell area in percent and pins.
# For the bins in BIN_MAP_TRACE it also names the registers that the bins'
# gates feed and are fed by, up to twelve gates away.
read_db $::env(BIN_MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin 10.0

proc bin_of {inst} {
  global dbu bin
  set box [$inst getBBox]
  return [format "%d,%d" [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}] \
    [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]]
}

proc value_of {map key} {
  return [expr {[dict exists $map $key] ? [dict get $map $key] : 0}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

set cells [dict create]
set area [dict create]
set pins [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TAP|FILL|DECAP)} [$master getName]]} continue
  set key [bin_of $inst]
  dict incr cells $key
  dict set area $key [expr {[value_of $area $key] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr pins $key [llength [$inst getITerms]]
  lappend logic $inst
}

set core [$block getCoreArea]
set columns [expr {int(ceil([$core xMax] / double($dbu) / $bin))}]
set rows [expr {int(ceil([$core yMax] / double($dbu) / $bin))}]
foreach {title map} [list "cells" $cells "cell area (%)" $area "pins" $pins] {
  puts "\n$title in [format %g $bin] um bins, north at the top"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%6d" [expr {int($row * $bin)}]]
    for {set column 0} {$column < $columns} {incr column} {
      set value [value_of $map "$column,$row"]
      if {$title eq "cell area (%)"} {
        set value [expr {int(100.0 * $value / ($bin * $bin))}]
      }
      append line [format "%6d" $value]
    }
    puts $line
  }
}

if {![info exists ::env(BIN_MAP_TRACE)]} {
  exit
}
set found [dict create]
set gates 0
foreach inst $logic {
  if {[bin_of $inst] ni $::env(BIN_MAP_TRACE) || [is_register $inst]} continue
  incr gates
  foreach direction {output input} {
    set front [list $inst]
    set seen [dict create]
    for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach gate $front {
        foreach iterm [$gate getITerms] {
          if {$direction eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          foreach other [$net getITerms] {
            if {$direction eq "output" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
            set neighbour [$other getInst]
            if {[dict exists $seen [$neighbour getName]]} continue
            dict set seen [$neighbour getName] 1
            if {[is_register $neighbour]} {
              regsub -all {\[\d+\]|\\|\$.*} [$neighbour getName] "" name
              dict incr found "$direction $name"
            } else {
              lappend next $neighbour
            }
          }
        }
      }
      set front [lrange $next 0 200]
    }
  }
}
puts "\n$gates gates without a register in the traced bins, and the registers they reach"
foreach {entry count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $found] 0 39] {
  puts [format "%8d  %s" $count [string map {"output " "feeds " "input " "fed by "} $entry]]
}
