# Size the core for TARGET_UTILIZATION with every flop counted at the scan
# flop's area, since the swap to SDFH comes after the floorplan. Placement
# then adds port buffers, taps and repair buffers, while it strips the
# synthesis buffers: PLACEMENT_GROWTH of the cell area allows for the balance.
# A frozen outline is given by CORE_WIDTH and CORE_HEIGHT instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    set cell_area [expr {$cell_area + $::env(SCAN_FLOP_AREA)}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set placed_area [expr {$cell_area * (1 + $::env(PLACEMENT_GROWTH))}]
  set core_area [expr {($placed_area + $macro_area) / $::env(TARGET_UTILIZATION)}]
  set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
  set core_width [expr {$core_height * $::env(CORE_ASPECT_RATIO)}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
}

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: %d flops at %.2f um2, cells %.1f um2, macros %.1f um2" \
  $flop_count $::env(SCAN_FLOP_AREA) $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
