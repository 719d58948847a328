set results build/flow/results/asap7/yadkin_nfa/base
set cts_file $results/4_cts.odb
if {[info exists ::env(PORT_SKEW_DB)]} {
  set cts_file $::env(PORT_SKEW_DB)
  # a database of a flow variant: utilization from the same variant
  if {[string match "*.odb" $cts_file]} {
    set results [file dirname $cts_file]
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set failures 0

# utilization: cells and macros over the core
foreach stage {2_floorplan 3_place} {
  set file $results/$stage.odb
  if {![file exists $file]} {
    puts "FAIL: utilization: $file missing"
    incr failures
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "FILLER*" [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  puts [format "utilization: %s %.1f%%" $stage [expr {100.0 * $area / [$core dx] / [$core dy]}]]
  odb::dbDatabase_destroy $db
}

if {![file exists $cts_file]} {
  puts "FAIL: port skew: $cts_file missing"
  exit 1
}
if {[string match "*.odb" $cts_file]} {
  read_db $cts_file
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fake*.lef] {
    read_lef $lef
  }
}
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*] \
  [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*] \
  [lmap macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
    set macro $platform/lib/NLDM/$macro.lib
  }]] {
  read_liberty $lib
}
if {![string match "*.odb" $cts_file]} {
  read_verilog $cts_file
  link_design yadkin_nfa
}
source flow/rc.tcl
set ::clock_tree_built 1
source constraints/yadkin_nfa_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_SKEW_SPEF)]} {
  if {![file exists $::env(PORT_SKEW_SPEF)]} {
    puts "FAIL: port skew: $::env(PORT_SKEW_SPEF) missing"
    exit 1
  }
  read_spef $::env(PORT_SKEW_SPEF)
} else {
  estimate_parasitics -placement
}

# registers fed by or feeding the stream, through-bus and core scan ports
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set inputs [get_ports [list {s_axis_tdata[*]} {s_axis_tkeep[*]} s_axis_tuser s_axis_tlast s_axis_tvalid \
  m_axis_tready {credit_in_data[*]} credit_in_valid {*}[lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set outputs [get_ports [list s_axis_tready {m_axis_tdata[*]} m_axis_tlast m_axis_tvalid \
  {credit_out_data[*]} credit_out_valid {*}[lmap chain $core_chains {string cat scan_out\[$chain\]}]]]
set port_pins [dict create]
foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 10000000] {
  if {[$end is_check]} {
    dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
  }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  dict set port_pins [get_full_name $pin] 1
}

# arrivals at the slow corner, as sign-off takes them
lassign [::clock_arrival::measure clk] name pins means
if {[dict size $means] != 1} {
  puts "FAIL: port skew: no propagated arrivals on clk"
  exit 1
}
set mean [lindex $means 1]
set period [[sta::find_clock clk] period]
set limit [expr {max(0.05 * $period, 30e-12)}]
set worst 0.0
set worst_pin ""
set count 0
dict for {pin corners} $pins {
  set label [get_full_name $pin]
  if {![dict exists $port_pins $label]} continue
  incr count
  set off [expr {abs([lindex $corners 1] - $mean)}]
  if {$off > $worst} {
    set worst $off
    set worst_pin $label
  }
}
if {$count == 0} {
  puts "FAIL: port skew: no port registers found"
  exit 1
}
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "%s: port skew %.1f ps from the mean arrival %.1f ps (%d port registers, worst %s), at most %.0f ps" \
  $verdict [expr {$worst * 1e12}] [expr {$mean * 1e12}] $count $worst_pin [expr {$limit * 1e12}]]
if {$verdict eq "FAIL"} {
  incr failures
}
exit [expr {$failures > 0}]
