# cell, flop and area count of the synthesized netlist
set results build/flow/results/asap7/yadkin_nfa/base
if {[info exists ::env(SYNTH_RESULTS)]} {
  set results $::env(SYNTH_RESULTS)
}
read_db $results/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 macros 0 slvt 0]
set areas [dict create cells 0.0 flops 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
    dict set areas flops [expr {[dict get $areas flops] + $area}]
  }
  if {[string match "ICG*" $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[string match "*_SL" $name]} { dict incr counts slvt }
}
dict for {key value} $counts {
  puts [format "%-12s %8d" $key $value]
}
dict for {key value} $areas {
  puts [format "%-12s %10.1f um2" "${key}_area" $value]
}
