# Checks the globally placed design as continuous integration needs it: no
# unconstrained endpoint, no constraint that matches nothing, legal macros and
# connected supplies. Each mode's SDC is read as sign-off reads it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb_file $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
read_db $odb_file
source $::env(LAYER_PARASITICS_FILE)
unset -nocomplain ::env(TEST_PORTS_FREE)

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

# constraints, with every query that finds nothing recorded
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command matched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [matched_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set sdc $::env(CHECK_SDC)
set read_error [catch {source $sdc} message]
check {!$read_error} "$sdc reads without error ([expr {$read_error ? $message : ""}])"
check {[llength $unmatched] == 0} "$sdc: every query matches ([join $unmatched {, }])"

# OpenSTA passes no edge through a clock gate whose SE is held at 1, which
# would leave every gated register of the shift mode untimed here. Sign-off
# times them, so scan_en is left free for this check in both modes.
catch {unset_case_analysis [get_ports scan_en]}

# An endpoint that only an asynchronous pin's set_max_delay reaches counts as
# constrained, as in sign-off.
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $setup_report \n] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
set other_warnings [regexp -all -line {^Warning: There (are|is) .* (loops|clock|generated).*$} $setup_report]
check {[llength $unconstrained] == 0 && $other_warnings == 0} \
  "no unconstrained endpoint, loop or missing clock ([llength $unconstrained]: [lrange $unconstrained 0 4])"

# each bound covers paths
foreach {from to} {rst_n {} ring_rst_n {} ring_clk clk clk ring_clk} {
  if {$to eq ""} {
    set paths [find_timing_paths -from [get_ports $from] -path_delay max]
  } else {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max]
  }
  check {[llength $paths] > 0} "bound from $from [expr {$to eq "" ? "" : "to $to "}]covers paths"
}

# macros inside the core, on the grid, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set overlaps 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      incr overlaps
    }
  }
  check {$inside && $on_grid && $fixed && $overlaps == 0} "macro [$inst getName] legal"
  lappend macros $inst
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
check {$unconnected == 0} "every supply pin on a net ($unconnected not)"
# Cells are not legalized yet, so the grid is checked with the macros alone.
foreach net {VDD VSS} {
  set error_file $::env(REPORTS_DIR)/check_flow_$net.rpt
  set result [catch {check_power_grid -net $net -floorplanning -error_file $error_file} message]
  check {$result == 0 && $message == 1} "$net grid connected ($message)"
}

if {$failures > 0} {
  puts "check_flow: $failures failed"
  exit 1
}
puts "check_flow: all passed"
