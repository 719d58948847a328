# usage: POWER_NETLIST=.. POWER_SPEF=.. POWER_VCD=.. POWER_SCOPE=.. POWER_OUT=PREFIX sta -no_init -exit scripts/power_instances.tcl
# power of every instance, and the activity of every clock-gate pin,
# on the inputs of scripts/power_report.tcl
source scripts/power_report.tcl

set scene [sta::cmd_scene]
set file [open $out.instances.txt w]
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} continue
  set power [sta::instance_power $cell $scene]
  puts $file "[get_full_name $cell] [get_property $cell ref_name] $power"
}
close $file

set file [open $out.gates.txt w]
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set line [get_full_name $cell]
  foreach pin {ENA GCLK SE} {
    lappend line [get_property [get_pins -of_objects $cell -filter "lib_pin_name == $pin"] activity]
  }
  puts $file $line
}
close $file
