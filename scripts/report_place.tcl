# placement figures: cells, flops, area, utilization, Vt mix and setup slack
source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match "TAPCELL*" [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match "SDF*" [$master getName]]} { incr flops }
  if {[string match "*_SL" [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "stage       %s" $stage]
puts [format "cells       %d (and %d taps)" $cells $taps]
puts [format "flops       %d" $flops]
puts [format "slvt        %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "cell_area   %.1f um2" $cell_area]
puts [format "macro_area  %.1f um2" $macro_area]
puts [format "core        %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 8 -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
