# The flow buffers the ports just before global placement. The through-bus
# port buffers join the bands of the registers they feed, so that detailed
# placement keeps them there.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  switch -glob [$bterm getName] {
    credit_in* { set region [$block findRegion stage_one_band] }
    credit_out* { set region [$block findRegion stage_two_band] }
    default { continue }
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      $region addInst $inst
    }
  }
}

source $::env(FLOW_DIR)/scan_stitch.tcl

# buffer_ports leaves out inputs under case analysis (test_mode)
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk ring_clk}} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first_load [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match "BUF*" [[$first_load getMaster] getName]]} continue
  set buffered [odb::dbNet_create $block "[$bterm getName]_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  port_buffer $bterm $net $buffered
  puts "port buffer added on [$bterm getName]"
}
global_connect
estimate_parasitics -placement
