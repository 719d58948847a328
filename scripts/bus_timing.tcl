# usage: BUS_CORNER=SS|FF BUS_NETLIST=NETLIST.v BUS_SPEF=SPEF BUS_OUT=FILE sta -no_init -exit scripts/bus_timing.tcl
# clock arrival and slack at the through-bus registers, and the worst hold path into stage one
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(BUS_CORNER)
set netlist $::env(BUS_NETLIST)
set spef $::env(BUS_SPEF)
set out $::env(BUS_OUT)

foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*] \
  [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*] \
  [lmap macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
    set macro $platform/lib/NLDM/$macro.lib
  }]] {
  read_liberty $lib
}
read_verilog $netlist
link_design yadkin_nfa
set ::clock_tree_built 1
read_sdc constraints/yadkin_nfa_func.sdc
read_spef $spef

set reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
puts "reference [get_full_name $reference] [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]"

set registers [get_cells -filter "ref_name =~ SDF*" u_credit_pipe.*]
puts "registers [llength $registers]"
set file [open $out w]
foreach register $registers {
  set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  set data_pin [get_pins -of_objects $register -filter "lib_pin_name == D"]
  puts $file [list [get_full_name $register] [get_property $clock_pin arrival_max_rise] \
    [get_property $clock_pin arrival_min_rise] [get_property $data_pin arrival_min_rise] \
    [get_property $data_pin arrival_min_fall] [get_property $data_pin slack_min] [get_property $data_pin slack_max]]
}
close $file

# worst hold path into stage one, with its cells
report_checks -path_delay min -to [get_pins -of_objects [get_cells u_credit_pipe.stage1_data*] -filter "lib_pin_name == D"] \
  -fields {input_pin slew cap} -digits 1
