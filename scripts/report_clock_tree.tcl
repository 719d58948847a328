# Clock-tree figures for the run records: for each clock, the insertion delay
# (clock arrival at the slow corner) over its sinks and their skew, the clock
# pins whose slew passes 45 and 60 ps at the slow corner, and the port
# registers' distance from the mean arrival. Reads a stage of the flow
# (REPORT_STAGE, 4_cts unless given, with REPORT_SDC or the stage's own
# constraints) with estimated parasitics, or with
# REPORT_SPEF's extracted ones. Run through the flow's `run` target.
# REPORT_PINS sets how many of the slowest clock pins are listed (10).
source $::env(SCRIPTS_DIR)/load.tcl
set stage 4_cts
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
set sdc $stage.sdc
if {[info exists ::env(REPORT_SDC)]} {
  set sdc $::env(REPORT_SDC)
}
load_design $stage.odb $sdc
# the project's constraints, as the clock-tree stage reads them, for their
# arrival helpers
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

proc pin_of {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}

# the mean arrival brings the timing up to date before arrivals are read
source $::env(FLOW_DIR)/port_registers.tcl
set mean [mean_clock_arrival clk slow]

# every input pin on a clock net, with its slew at the slow corner, and the
# arrival at each sink that is not a clock buffer
set sinks [dict create]
set slews {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [pin_of $iterm]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    set master [[$iterm getInst] getMaster]
    lappend slews [list $slew [get_full_name $pin] [$net getName] [string match "*DF*" [$master getName]]]
    if {[string match "BUF*" [$master getName]]} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
      if {![dict exists $corners slow]} continue
      dict lappend sinks $clock [sta::time_sta_ui [dict get $corners slow]]
    }
  }
}
if {[dict size $sinks] == 0} {
  puts "FAIL: no clock sink with a propagated arrival"
  exit 1
}
dict for {clock values} $sinks {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  puts [format "clock %s: %d sinks, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps" $clock \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $sorted]}] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set slews [lsort -real -decreasing -index 0 $slews]
foreach limit {45 60} {
  set over 0
  set registers_over 0
  set registers 0
  foreach entry $slews {
    incr registers [lindex $entry 3]
    if {[lindex $entry 0] > $limit} {
      incr over
      incr registers_over [lindex $entry 3]
    }
  }
  puts [format "clock pins over %d ps slew at the slow corner: %d of %d, of them register clock pins %d of %d" \
    $limit $over [llength $slews] $registers_over $registers]
}
foreach entry [lrange $slews 0 [expr {[info exists ::env(REPORT_PINS)] ? $::env(REPORT_PINS) - 1 : 9}]] {
  lassign $entry slew pin net
  puts [format "  %.1f ps %s (%s)" $slew $pin $net]
}

set offsets {}
foreach cell [port_registers] {
  # scan flops only, as the clock-tree stage counts them; the clock gates
  # among the port cells sit a level above their registers
  if {![string match "SDF*" [[[sta::sta_to_db_inst $cell] getMaster] getName]]} continue
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  if {$pin eq ""} continue
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} continue
  lappend offsets [list [expr {[sta::time_sta_ui [dict get $arrivals clk slow]] - $mean}] [get_full_name $cell]]
}
set offsets [lsort -real -index 0 $offsets]
set over 0
foreach entry $offsets {
  if {abs([lindex $entry 0]) > 50.0} {
    incr over
  }
}
puts [format "port registers on clk: %d, mean arrival %.1f ps, earliest %+.1f ps (%s), latest %+.1f ps (%s), %d over 50 ps" \
  [llength $offsets] $mean {*}[lindex $offsets 0] {*}[lindex $offsets end] $over]
