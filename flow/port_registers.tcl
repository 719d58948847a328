# registers fed by the stream, through-bus and core scan inputs, or driving
# their outputs; chain 15 is on ring_clk
proc port_registers {} {
  set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
  set scan_inputs [lmap chain $core_chains {string cat scan_in\[$chain\]}]
  set scan_outputs [lmap chain $core_chains {string cat scan_out\[$chain\]}]
  set registers {}
  foreach path [find_timing_paths -from [get_ports [list s_axis_* m_axis_tready credit_in_* {*}$scan_inputs]] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend registers [get_cells -of_objects [get_property $path endpoint]]
  }
  foreach pin [get_fanin -to [get_ports [list s_axis_tready m_axis_* credit_out_* {*}$scan_outputs]] -flat \
    -startpoints_only] {
    if {![catch {get_cells -of_objects $pin} cell]} {
      lappend registers $cell
    }
  }
  # A cell handle names its address, which moves from one process to the
  # next, so the list is ordered by name for every stage to repeat.
  set found [dict create]
  foreach cell $registers {
    dict set found [get_full_name $cell] $cell
  }
  return [lmap name [lsort [dict keys $found]] {dict get $found $name}]
}
