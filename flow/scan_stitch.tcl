set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set root [clock_root [$pin getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch $root {
    clk { lappend core_flops [concat [location $inst] [list $inst]] }
    ring_clk { lappend ring_flops [concat [location $inst] [list $inst]] }
    default { error "scan flop [$inst getName] is clocked from '$root'" }
  }
}

# The core flops are cut into horizontal stripes, one a chain, which run
# east along the lower half of the stripe and back west along the upper half,
# so that both ends sit near the scan ports on the west edge. The ring_clk
# flops take the last chain alone.
set core_flops [lsort -integer -index 1 $core_flops]
set core_chains [expr {$chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  set stripe [lrange $core_flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set outward [lsort -integer -index 0 [lrange $stripe 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 0 [lrange $stripe $half end]]
  lappend chains [lmap flop [concat $outward $inward] {lindex $flop 2}]
}
set ring_order [lsort -integer -index 1 [lsort -integer -index 0 $ring_flops]]
lappend chains [lmap flop $ring_order {lindex $flop 2}]

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port: the last other flop moves to the end.
set chains [lmap chain $chains {
  set index [expr {[llength $chain] - 1}]
  while {$index > 0 && [string match "*first_stage*" [[lindex $chain $index] getName]]} {
    incr index -1
  }
  concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}]

# The scan ports drove or read nothing before, so buffer_ports left them
# alone: each gets its port buffer here, beside its pin.
proc port_buffer {bterm input output} {
  set block [ord::get_db_block]
  set base [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${base}_buffer"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  $buffer setLocation [$core xMin] [expr {max([$core yMin], [$pin yMin])}]
  $buffer setPlacementStatus PLACED
}

proc scan_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[string match "BUF*" [[$load getMaster] getName]]} {
      return [[$load findITerm Y] getNet]
    }
  }
  set buffered [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
  port_buffer $bterm $net $buffered
  return $buffered
}

# The scan outputs come tied low from synthesis: the tie gives way to the
# chain's last flop through a port buffer.
proc drive_scan_output {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set tie_net [$bterm getNet]
  $bterm disconnect
  set port_net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_port"]
  $bterm connect $port_net
  port_buffer $bterm $net $port_net
  return $tie_net
}

# SDFH has only QN, so every hop inverts.
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [scan_input_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $previous
    }
  }
  lappend ties [drive_scan_output "scan_out\[$chain\]" $previous]
  puts [format "scan chain %2d: %4d flops, %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# drop the ties that are left without loads
set tie_nets [dict create]
foreach net $ties {
  dict set tie_nets [$net getName] $net
}
foreach net [lmap name [lsort [dict keys $tie_nets]] {dict get $tie_nets $name}] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# chain order for the shift simulation
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop [lindex $chains $chain] {
    puts $chain_file "  [$flop getName]"
  }
}
close $chain_file
