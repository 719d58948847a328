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

# lean bus: the credit nets, kept from buffer_ports, are free to repair
# again, and the registers held in the bands may be legalized
set bus_lean $::env(BUS_LEAN)
if {$bus_lean} {
  foreach bterm [$block getBTerms] {
    if {[string match "credit_*_data*" [$bterm getName]]} {
      [$bterm getNet] setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[string match "u_credit_pipe.*" [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }

  # The placer's repair puts a BUFx3 on each 130 um crossing. An INVx2 at
  # stage one drives it alone with about 200 ps of slew at the slow corner
  # on these estimates, against the 320 ps limit, so the repeater goes and
  # the inverter grows beside stage one. Later repairs add a repeater back
  # where one is needed.
  set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
  set crossings 0
  set repeaters 0
  foreach inst [$block getInsts] {
    if {![string match "u_credit_pipe.stage1_data*" [$inst getName]] || ![string match "SDF*" [[$inst getMaster] getName]]} continue
    set launch [[$inst findITerm QN] getNet]
    set net $launch
    set chain {}
    set nets {}
    set shared 0
    while {1} {
      set next ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} break
      if {$net ne $launch && $loads > 1} {
        set shared 1
      }
      lappend chain $next
      set net [[$next findITerm Y] getNet]
      lappend nets $net
    }
    set inverters {}
    foreach cell $chain {
      if {[string match "INV*" [[$cell getMaster] getName]]} {
        lappend inverters $cell
      }
    }
    if {$shared || [llength $inverters] != 1} continue
    set inverter [lindex $inverters 0]
    set crossing [lindex $nets end]
    foreach cell $chain {
      if {$cell ne $inverter} {
        odb::dbInst_destroy $cell
        incr repeaters
      }
    }
    foreach pin {A Y} net [list $launch $crossing] {
      [$inverter findITerm $pin] disconnect
      [$inverter findITerm $pin] connect $net
    }
    foreach net [lrange $nets 0 end-1] {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    $inverter swapMaster $inverter_master
    $inverter setLocation {*}[$inst getLocation]
    incr crossings
  }
  puts "bus place: $crossings crossing inverters set to INVx2, $repeaters repeaters removed"
}

source $::env(FLOW_DIR)/scan_stitch.tcl

# buffer_ports leaves out inputs under case analysis (test_mode)
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk ring_clk}} continue
  if {$bus_lean && [string match "credit_*_data*" [$bterm getName]]} continue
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
