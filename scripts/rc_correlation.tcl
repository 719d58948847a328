# openroad -no_init -threads 2 -exit scripts/rc_correlation.tcl, from the
# repository root. RC_FILE replaces flow/rc.tcl and RC_SPEF the extraction.
set results build/flow/results/asap7/yadkin_nfa/b
set out build/rc_corr
file mkdir $out
set rc_file flow/rc.tcl
if {[info exists ::env(RC_FILE)]} {
  set rc_file $::env(RC_FILE)
}
set spef $results/5_4_eco_start.spef
if {[info exists ::env(RC_SPEF)]} {
  set spef $::env(RC_SPEF)
}
set tag [file rootname [file tail $rc_file]]
foreach file [list $results/5_1_grt.odb $spef $rc_file] {
  if {![file exists $file]} {
    puts "FAIL: rc correlation: $file missing"
    exit 1
  }
}

read_db $results/5_1_grt.odb
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
suppress_message STA 1212
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*] \
  [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*] \
  [lmap macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
    set macro $platform/lib/NLDM/$macro.lib
  }]] {
  read_liberty $lib
}
source $rc_file

# global route as the flow sets it up
# The routes stored in 5_1_grt.odb give a broken estimate when read back (one
# path at -533 ps), so the netlist is routed again.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
set channel [open flow/route_pre.tcl]
foreach line [split [read $channel] \n] {
  if {[string match set_global_routing_layer_adjustment* $line]} {
    eval $line
  }
}
close $channel
global_route -congestion_iterations 30
suppress_message GRT 237
suppress_message GRT 239
report_wire_length -net [get_nets *] -global_route -verbose -file $out/$tag.grt_length.csv

# timing with extracted wires
set ::clock_tree_built 1
source constraints/yadkin_nfa_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# slack, launch clock pin, capture clock latency, data arrival (ps), the most
# loads on one net along the path, start, end, and the wire delay into each
# input pin along the path
proc path_times {end} {
  set start [get_property $end startpoint]
  set clock_pin NULL
  if {![$start is_top_level_port]} {
    set clock_pin [[$start instance] find_pin CLK]
  }
  set fanout 0
  set wires {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set net [get_nets -of_objects $pin]
    set loads [expr {[llength [get_pins -of_objects $net]] - 1}]
    if {[sta::pin_direction $pin] eq "output"} {
      set fanout [expr {max($fanout, $loads)}]
    } elseif {$previous ne ""} {
      lappend wires [get_full_name $net] $loads [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  list [expr {[$end slack] * 1e12}] $clock_pin [expr {[$end target_clk_delay] * 1e12}] \
    [expr {[$end data_arrival_time] * 1e12}] $fanout $start [[$end path] pin] $wires
}

# An arrival query starts a new search, which frees the path ends, so the
# launch clock latency is filled in once they are read.
proc launch_latency {times} {
  set clock_pin [lindex $times 1]
  lset times 1 [expr {$clock_pin eq "NULL" ? 0.0 : [get_property $clock_pin arrival_max_rise]}]
  return $times
}

proc worst_ends {count} {
  set times {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end is_check]} {
      dict set times [get_full_name [[$end path] pin]] [path_times $end]
    }
  }
  dict map {pin values} $times {launch_latency $values}
}

set extracted [worst_ends 1000]
set worst [lrange [dict keys $extracted] 0 99]
set worst_path [lrange [dict get $extracted [lindex $worst 0]] 5 6]
report_checks -from [[lindex $worst_path 0] instance] -to [lindex $worst_path 1] \
  -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 2 > $out/$tag.worst_extracted.rpt

# timing with estimated wires
estimate_parasitics -global_routing -spef_file $out/$tag.estimated.spef
set estimated [worst_ends 1000]
report_checks -from [[lindex $worst_path 0] instance] -to [lindex $worst_path 1] \
  -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 2 > $out/$tag.worst_estimated.rpt

# the extracted worst paths again, on estimated wires, for the worst 30
# endpoints and the worst 30 whose nets have 32 loads or fewer
set few [lrange [dict keys [dict filter $extracted script {pin times} {expr {[lindex $times 4] <= 32}}]] 0 99]
set rows {}
set wires {}
foreach pin [lsort -unique [concat [lrange $worst 0 29] [lrange $few 0 29]]] {
  lassign [dict get $extracted $pin] slack launch capture arrival fanout start end extracted_wires
  set from [expr {[$start is_top_level_port] ? $start : [$start instance]}]
  set same [launch_latency [path_times [lindex [sta::find_timing_paths -from $from -to $end -path_delay max] 0]]]
  foreach {net loads delay} $extracted_wires {estimated_net estimated_loads estimated_delay} [lindex $same 7] {
    if {$net ne $estimated_net} break
    if {![dict exists $wires $net] || $delay > [lindex [dict get $wires $net] 1]} {
      dict set wires $net [list $loads $delay $estimated_delay]
    }
  }
  set endpoint_slack ""
  if {[dict exists $estimated $pin]} {
    set endpoint_slack [lindex [dict get $estimated $pin] 0]
  }
  lappend rows [list $pin $fanout $slack $endpoint_slack [lindex $same 0] \
    [expr {[lindex $same 1] - $launch}] [expr {[lindex $same 2] - $capture}] \
    [expr {[lindex $same 3] - [lindex $same 1] - $arrival + $launch}]]
}
set rows [lsort -real -index 2 $rows]
set channel [open $out/$tag.paths.csv w]
puts $channel "endpoint,most_loads,extracted_slack,estimated_endpoint_slack,estimated_path_slack,launch_shift,capture_shift,data_shift"
foreach row $rows {
  puts $channel [join [lmap value $row {
    expr {[string is double -strict $value] ? [format %.2f $value] : $value}
  }] ,]
}
close $channel

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

puts "worst setup slack (ps), $rc_file against [file tail $spef]"
puts [format "%-64s %5s %9s %9s %9s %7s %7s %7s" endpoint loads extracted endpoint path launch capture data]
foreach row $rows {
  puts [format "%-64s %5d %9.2f %9.2f %9.2f %7.2f %7.2f %7.2f" [string range [lindex $row 0] end-63 end] {*}[lrange $row 1 end]]
}
foreach {name test} {"over 32 loads" {[lindex $row 1] > 32} "32 loads or fewer" {[lindex $row 1] <= 32}} {
  set kept [lmap row $rows {if $test {set row} else continue}]
  if {![llength $kept]} continue
  set diffs [lmap row $kept {expr {[lindex $row 4] - [lindex $row 2]}}]
  puts [format "same path, %s (%d): estimated minus extracted mean %.2f min %.2f max %.2f ps, shift of launch %.2f capture %.2f data %.2f" \
    $name [llength $kept] [mean $diffs] [tcl::mathfunc::min {*}$diffs] [tcl::mathfunc::max {*}$diffs] \
    [mean [lmap row $kept {lindex $row 5}]] [mean [lmap row $kept {lindex $row 6}]] [mean [lmap row $kept {lindex $row 7}]]]
}
foreach {name pins} [list "worst 10" [lrange $worst 0 9] "worst 100" $worst \
                       "worst 10 with 32 loads or fewer" [lrange $few 0 9] "worst 100 with 32 loads or fewer" $few] {
  set diffs {}
  foreach pin $pins {
    if {[dict exists $estimated $pin]} {
      lappend diffs [expr {[lindex [dict get $estimated $pin] 0] - [lindex [dict get $extracted $pin] 0]}]
    }
  }
  puts [format "endpoints, %s (%d): estimated minus extracted mean %.2f min %.2f max %.2f ps" \
    $name [llength $diffs] [mean $diffs] [tcl::mathfunc::min {*}$diffs] [tcl::mathfunc::max {*}$diffs]]
}
puts [format "worst slack: estimated %.2f ps, extracted %.2f ps" \
  [tcl::mathfunc::min {*}[lmap {pin times} $estimated {lindex $times 0}]] [lindex [dict get $extracted [lindex $worst 0]] 0]]
puts [format "worst slack, 32 loads or fewer: estimated %.2f ps, extracted %.2f ps" \
  [tcl::mathfunc::min {*}[lmap {pin times} $estimated {if {[lindex $times 4] <= 32} {lindex $times 0} else continue}]] \
  [lindex [dict get $extracted [lindex $few 0]] 0]]

# wire capacitance (fF) and resistance (ohm) of each net in a SPEF
proc spef_totals {file} {
  set channel [open $file]
  set names {}
  set totals {}
  set section ""
  while {[gets $channel line] >= 0} {
    set word [lindex [split $line] 0]
    switch -- $word {
      *C_UNIT {
        set cap_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "PF" ? 1e3 : 1.0)}]
      }
      *R_UNIT {
        set res_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "KOHM" ? 1e3 : 1.0)}]
      }
      *NAME_MAP {
        set section map
      }
      *D_NET {
        set net [string map {\\ {}} [lindex [split $line] 1]]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set cap [expr {[lindex [split $line] 2] * $cap_scale}]
        set res 0.0
        set section net
      }
      *RES {
        set section res
      }
      *END {
        dict set totals $net [list $cap $res]
        set section ""
      }
      default {
        if {$section eq "res" && [string is integer -strict $word]} {
          set res [expr {$res + [lindex [split $line] 3]}]
        } elseif {$section eq "map" && [string match {\**} $word]} {
          dict set names $word [string map {\\ {}} [lindex [split $line] 1]]
        } elseif {$section eq "map" && $word ne ""} {
          set section ""
        }
      }
    }
  }
  close $channel
  return [dict map {net values} $totals {
    list [expr {[lindex $values 0]}] [expr {[lindex $values 1] * $res_scale}]
  }]
}

set estimated_nets [spef_totals $out/$tag.estimated.spef]
set extracted_nets [spef_totals $spef]

# global route length by layer, from report_wire_length
set layers {M2 M3 M4 M5 M6 M7}
set lengths {}
set channel [open $out/$tag.grt_length.csv]
set header [split [string trim [gets $channel]]]
while {[gets $channel line] >= 0} {
  set fields [split [string trim $line]]
  dict set lengths [lindex $fields 1] [lmap layer $layers {
    lindex $fields [lsearch $header ${layer}_wl]
  }]
}
close $channel

# per-net comparison, grouped by the layer holding most of the route
set block [ord::get_db_block]
set groups {}
set sums {}
set channel [open $out/$tag.nets.csv w]
puts $channel "net,type,grt_um,[join [lmap layer $layers {set layer ${layer}_um}] ,],estimated_ff,extracted_ff,estimated_ohm,extracted_ohm"
dict for {net values} $estimated_nets {
  if {![dict exists $extracted_nets $net] || ![dict exists $lengths $net]} continue
  set layer_lengths [dict get $lengths $net]
  set total [tcl::mathop::+ {*}$layer_lengths]
  if {$total <= 0} continue
  set type [expr {[[$block findNet $net] getSigType] eq "CLOCK" ? "clock" : "signal"}]
  lassign $values est_cap est_res
  lassign [dict get $extracted_nets $net] ext_cap ext_res
  puts $channel [join [list $net $type $total {*}$layer_lengths $est_cap $ext_cap $est_res $ext_res] ,]
  set longest [tcl::mathfunc::max {*}$layer_lengths]
  set group mixed
  if {$longest >= 0.7 * $total} {
    set group [lindex $layers [lsearch -exact -real $layer_lengths $longest]]
  }
  set keys [list "$type $group" "$type all"]
  if {$total >= 10} {
    lappend keys "$type $group long" "$type all long"
  }
  foreach key $keys {
    dict incr groups $key
    foreach name {est_cap ext_cap est_res ext_res total} {
      if {![dict exists $sums $key $name]} {
        dict set sums $key $name 0.0
      }
      dict set sums $key $name [expr {[dict get $sums $key $name] + [set $name]}]
    }
  }
}
close $channel

puts "nets by layer holding 70% of the route (long: 10 um or more): extracted over estimated"
puts [format "%-20s %7s %10s %7s %7s" group nets "length um" C R]
foreach key [lsort [dict keys $groups]] {
  set sum [dict get $sums $key]
  puts [format "%-20s %7d %10.0f %7.3f %7.3f" $key [dict get $groups $key] [dict get $sum total] \
    [expr {[dict get $sum ext_cap] / [dict get $sum est_cap]}] \
    [expr {[dict get $sum ext_res] / max(1e-9, [dict get $sum est_res])}]]
}

# wire delay into the pins of the paths above, grouped the same way
set delay_sums {}
set channel [open $out/$tag.path_wires.csv w]
puts $channel "net,loads,grt_um,[join [lmap layer $layers {set layer ${layer}_um}] ,],extracted_ps,estimated_ps"
dict for {net values} $wires {
  lassign $values loads ext_delay est_delay
  if {![dict exists $lengths $net]} continue
  set layer_lengths [dict get $lengths $net]
  set total [tcl::mathop::+ {*}$layer_lengths]
  puts $channel [join [list $net $loads $total {*}$layer_lengths $ext_delay $est_delay] ,]
  if {$total <= 0} continue
  set longest [tcl::mathfunc::max {*}$layer_lengths]
  set group mixed
  if {$longest >= 0.7 * $total} {
    set group [lindex $layers [lsearch -exact -real $layer_lengths $longest]]
  }
  set size [expr {$loads > 32 ? "over 32" : "32 or fewer"}]
  foreach key [list "$size $group" "$size all"] {
    if {![dict exists $delay_sums $key]} {
      dict set delay_sums $key {0 0.0 0.0}
    }
    lassign [dict get $delay_sums $key] count ext_sum est_sum
    dict set delay_sums $key [list [incr count] [expr {$ext_sum + $ext_delay}] [expr {$est_sum + $est_delay}]]
  }
}
close $channel

puts "wire delay on the paths above by loads and layer: extracted, estimated (ps)"
foreach key [lsort [dict keys $delay_sums]] {
  lassign [dict get $delay_sums $key] count ext_sum est_sum
  puts [format "%-20s %5d %9.1f %9.1f %7.3f" $key $count $ext_sum $est_sum [expr {$ext_sum / max(1e-9, $est_sum)}]]
}
