# Every flop becomes its scan twin with SE on scan_en. SDFH has more pins
# than DFFHQN, so odb can't swap the master in place: the scan flop is created
# beside the old one, takes over its pins, place and band, and then its name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master_name]} {
      error "no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"] "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}

puts "scan swap: $swapped flops"
