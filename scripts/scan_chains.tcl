set design_file $::env(SCAN_DESIGN)
set chain_file $::env(SCAN_CHAIN_FILE)
set out $::env(SCAN_OUT)
set chain_count 16

foreach file [list $design_file $chain_file] {
  if {![file exists $file]} {
    puts "FAIL: scan chains: $file missing"
    exit 1
  }
}
if {[string match "*.odb" $design_file]} {
  read_db $design_file
  write_verilog $out/netlist.v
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

# chain file
set expected [dict create]
set handle [open $chain_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set expected $chain {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend expected $chain $name
  }
}
close $handle

# Step from a net to the next scan input or to the scan output, through
# buffers and inverters. Returns {iterm_or_bterm inversions}.
proc next_stop {net chain} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [string match "INV*" $master]}]]
        }
      }
    }
  }
  return $found
}

set failures 0
set table [open $out/chains.txt w]
set traced [open $out/traced_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![dict exists $expected $chain]} {
    puts "FAIL: chain $chain: no scan_in port or no entry in $chain_file"
    incr failures
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set inversions 0
  set error ""
  while {1} {
    set stops [next_stop $net $chain]
    if {[llength $stops] != 1} {
      set error "[llength $stops] scan inputs or outputs after [llength $flops] flops"
      break
    }
    lassign [lindex $stops 0] stop hop_inversions
    incr inversions $hop_inversions
    if {[string match "*dbBTerm*" $stop]} break
    set flop [$stop getInst]
    lappend flops [$flop getName]
    if {[llength $flops] > 100000} {
      set error "loop"
      break
    }
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
    } else {
      incr inversions
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set error "[$flop getName] drives nothing"
      break
    }
  }
  set file_flops [dict get $expected $chain]
  if {$error eq "" && $flops ne $file_flops} {
    set index 0
    while {[lindex $flops $index] eq [lindex $file_flops $index]} {
      incr index
    }
    set error "[llength $flops] flops traced, [llength $file_flops] listed, first difference at\
      position $index ([lindex $flops $index] against [lindex $file_flops $index])"
  }
  # the testbench takes the listed length, and every hop inverts where the
  # trace broke off
  set parity [expr {$inversions % 2}]
  if {$error ne ""} {
    puts "FAIL: chain $chain: $error"
    incr failures
    set parity [expr {[llength $file_flops] % 2}]
  }
  puts $table "$chain [llength $file_flops] $parity"
  puts $traced "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop $flops {
    puts $traced "  $flop"
  }
}
close $table
close $traced
exit [expr {$failures > 0}]
