# run in sta with VIEWS_LIBRARIES, VIEWS_NETLIST, VIEWS_SPEF, VIEWS_SDC and
# VIEWS_SLACKS set; writes every endpoint's worst slack in ps
foreach library $::env(VIEWS_LIBRARIES) { read_liberty $library }
read_verilog $::env(VIEWS_NETLIST)
link_design yadkin_nfa
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# the same analysis as sign-off's session
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set out [open $::env(VIEWS_SLACKS) w]
proc picoseconds {seconds} { format %.3f [expr {$seconds * 1e12}] }

foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [$end pin]
    puts $out [join [list slack $side [$end check_role] [$pin is_top_level_port] [picoseconds [$end slack]] \
      [get_full_name $pin] [get_full_name [get_property $end startpoint]]] \t]
  }
  puts $out [join [list worst $side [picoseconds [sta::worst_slack_cmd $side]]] \t]
}

# reference registers: clock arrival midway between early and late
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![info exists ::${name}_reference]} continue
  set pin [set ::${name}_reference]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} { error "views_timing: no clock arrives at [get_full_name $pin]" }
    lappend times [$path arrival]
  }
  set arrival [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
  puts $out [join [list reference $name [get_full_name $pin] [picoseconds $arrival]] \t]
}

# registers that no clock edge reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[sta::vertex_worst_arrival_path_rf $vertex rise max] eq "NULL"
      && [sta::vertex_worst_arrival_path_rf $vertex fall max] eq "NULL"} {
    incr unclocked
  }
}
puts $out [join [list unclocked $unclocked] \t]
puts $out end
close $out
puts "views_timing: finished"
