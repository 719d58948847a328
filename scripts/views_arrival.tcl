# The mean clock arrival at the registers as the timing views see it: the
# same database, constraints and parasitics as generate_abstract, one corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_views.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_views.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source /opt/signoff/sdc.tcl

set corner $::env(CORNERS)
set names {slow SS fast FF}
set gds_digest [lindex [exec sha256sum $::env(RESULTS_DIR)/6_final.gds] 0]
set lines [list [format {  "gds_sha256": "%s"} $gds_digest]]
foreach clock {clk ring_clk} {
  set arrival [mean_clock_arrival $clock $corner]
  puts [format "mean %s arrival at %s: %.1f ps" $clock $corner $arrival]
  lappend lines [format {  "clock_arrival_%s_func_%s_ns": %.6f} $clock [dict get $names $corner] \
    [expr {$arrival / 1000.0}]]
}
set out [open $::env(VIEWS_DIR)/mean_arrival_$corner.json w]
puts $out "\{\n[join $lines ",\n"]\n\}"
close $out
