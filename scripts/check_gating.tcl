set design_file build/flow/results/asap7/yadkin_nfa/base/6_final.odb
if {![file exists $design_file]} {
  set design_file build/flow/results/asap7/yadkin_nfa/base/3_place.odb
}
if {[info exists ::env(GATING_DB)]} {
  set design_file $::env(GATING_DB)
}
set min_gated 92.0
set max_slvt 28.0

if {![file exists $design_file]} {
  puts "FAIL: gating: $design_file missing"
  exit 1
}
if {[string match "*.odb" $design_file]} {
  read_db $design_file
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fake*.lef] {
    read_lef $lef
  }
  read_verilog $design_file
  link_design yadkin_nfa
}
set block [ord::get_db_block]

# A clock pin is gated when its net leads back to an ICG output through
# buffers and inverters alone.
proc gated {net} {
  global gated_nets
  if {[info exists gated_nets($net)]} {
    return $gated_nets($net)
  }
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      set result 1
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input [$driver findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set result [gated [$input getNet]]
      }
    }
  }
  set gated_nets($net) $result
  return $result
}

set flops 0
set gated_flops 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  incr cells
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  }
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $name]} continue
  incr flops
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [gated [$clock_pin getNet]]} {
    incr gated_flops
  }
}

if {$flops == 0 || $cells == 0} {
  puts "FAIL: gating: no flops or cells in $design_file"
  exit 1
}
set gated_share [expr {100.0 * $gated_flops / $flops}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set failures 0
if {$gated_share >= $min_gated} {
  puts [format "PASS: gated flops %.1f%% (%d of %d), at least %.0f%%" $gated_share $gated_flops $flops $min_gated]
} else {
  puts [format "FAIL: gated flops %.1f%% (%d of %d), at least %.0f%%" $gated_share $gated_flops $flops $min_gated]
  incr failures
}
if {$slvt_share <= $max_slvt} {
  puts [format "PASS: slvt cells %.1f%% (%d of %d), at most %.0f%%" $slvt_share $slvt $cells $max_slvt]
} else {
  puts [format "FAIL: slvt cells %.1f%% (%d of %d), at most %.0f%%" $slvt_share $slvt $cells $max_slvt]
  incr failures
}
exit [expr {$failures > 0}]
