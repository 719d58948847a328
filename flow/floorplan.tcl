set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set row_height 0.27

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Through-bus stages: stage one in a band along the north edge, stage two
# along the south edge, each band filled to about 40% by its stage's flops.
# Synthesis names the second stage after the output port that it drives.
set stage_one [get_cells {u_credit_pipe.*stage1*}]
set stage_two [get_cells {u_credit_pipe.*stage2* u_credit_pipe.credit_out*}]
set band_rows [expr {int(ceil(2.5 * [llength $stage_one] * $::env(SCAN_FLOP_AREA) / (($core_right - $core_left) * $row_height)))}]
set band_height [expr {$band_rows * $row_height}]

# node banks
set banks [macros_of fakeram7_128x64]
if {[llength $banks] != 8} {
  error "expected 8 node banks, found [llength $banks]"
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set stack_gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]
set stack_height [expr {4 * $bank_height + 3 * $stack_gap}]
set stack_bottom [snap_down [expr {($core_bottom + $core_top - $stack_height) / 2}] $row_height]
if {$stack_bottom < $core_bottom + $band_height + $stack_gap} {
  error "node bank columns don't fit between the through-bus bands"
}

set east_x [expr {$core_right - $bank_width}]
set west_x [expr {$east_x - $::env(BANK_CHANNEL_WIDTH) - $bank_width}]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$stack_bottom + $row * ($bank_height + $stack_gap)}]
  place_macro -macro_name [[lindex $banks $row] getName] -location [list $west_x $y] \
    -orientation $::env(WEST_BANK_ORIENTATION)
  place_macro -macro_name [[lindex $banks [expr {$row + 4}]] getName] -location [list $east_x $y] \
    -orientation $::env(EAST_BANK_ORIENTATION)
}

# west zone: class map, payload buffer and result queue back to back with the
# west bank column, pins facing the ingress, step control and egress logic
set west_zone [concat [macros_of fakeram_256x64] [macros_of fakeregfile_128x64] [macros_of fakeregfile_32x46]]
if {[llength $west_zone] != 3} {
  error "expected class map, payload buffer and result queue, found [llength $west_zone] macros"
}
set column_right [expr {[[[lindex $banks 0] getBBox] xMin] / double($dbu)}]
set zone_height [expr {2 * $stack_gap}]
foreach inst $west_zone {
  set zone_height [expr {$zone_height + [lindex [macro_size $inst] 1]}]
}
set y [snap_down [expr {($core_bottom + $core_top + $zone_height) / 2}] $row_height]
if {$y > $core_top - $band_height - $stack_gap} {
  error "west zone macros don't fit between the through-bus bands"
}
foreach inst $west_zone {
  lassign [macro_size $inst] width height
  set y [expr {$y - $height}]
  place_macro -macro_name [$inst getName] -location [list [expr {$column_right - $width}] $y] \
    -orientation $::env(WEST_ZONE_ORIENTATION)
  set y [expr {$y - $stack_gap}]
}

foreach inst [concat $banks $west_zone] {
  $inst setPlacementStatus FIRM
}

# pins, west edge from north to south
set west_groups [list \
  {ring_clk ring_rst_n ring_in_start ring_in_valid ring_in_data[*] ring_out_start ring_out_valid ring_out_data[*]} \
  {s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast s_axis_tkeep[*] s_axis_tdata[*]} \
  {clk rst_n} \
  {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdata[*]} \
  {scan_en test_mode scan_in[*] scan_out[*]}]
set west_pins {}
foreach group $west_groups {
  foreach pattern $group {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    set west_pins [concat $west_pins [lsort -dictionary $names]]
  }
}

# pins six M4 tracks apart, centred on the middle of the edge
set pin_pitch 0.288
set pin_span [expr {([llength $west_pins] - 1) * $pin_pitch}]
set y [expr {0.012 + [snap_down [expr {($die_height + $pin_span) / 2}] 0.048]}]
foreach port $west_pins {
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}

# Through bus: bit i in and out at the same x, valid at the middle, spread
# over the north and south edges on M5 tracks.
set bus_width [llength [get_ports {credit_in_data[*]}]]
set bus_pitch [snap_down [expr {0.98 * $die_width / ($bus_width + 1)}] 0.048]
set bus_middle [expr {0.012 + [snap_down [expr {$die_width / 2}] 0.048]}]
for {set slot 0} {$slot <= $bus_width} {incr slot} {
  set x [expr {$bus_middle + ($slot - $bus_width / 2) * $bus_pitch}]
  if {$slot == $bus_width / 2} {
    set in_pin credit_in_valid
    set out_pin credit_out_valid
  } else {
    set bit [expr {$slot < $bus_width / 2 ? $slot : $slot - 1}]
    set in_pin "credit_in_data\[$bit\]"
    set out_pin "credit_out_data\[$bit\]"
  }
  place_pin -pin_name $in_pin -layer M5 -location [list $x $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
  place_pin -pin_name $out_pin -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
}

proc band {name cells x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  foreach cell $cells {
    $region addInst [sta::sta_to_db_inst $cell]
  }
}

band stage_one_band $stage_one $core_left [expr {$core_top - $band_height}] $core_right $core_top
band stage_two_band $stage_two $core_left $core_bottom $core_right [expr {$core_bottom + $band_height}]

puts [format "floorplan: %d node banks, channel %.1f um, bands of %d rows, %d and %d cells" \
  [llength $banks] $::env(BANK_CHANNEL_WIDTH) $band_rows [llength $stage_one] [llength $stage_two]]
