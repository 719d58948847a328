set block [ord::get_db_block]

# The through bus's data ports take no port buffer, so that the neighbours
# drive and load the bus's own registers. buffer_ports passes by a
# dont-touch net, and flow/place.tcl frees these nets again after global
# placement. The valid ports keep theirs: credit_in_valid feeds the stage
# gates' enables, and sign-off wants a buffer between a port and logic
# (run 28).
foreach bterm [$block getBTerms] {
  if {[string match "credit_*_data*" [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# Each stage's registers are set in its band, below or above their own pins,
# and held there through global placement, which reads no region. Without
# that, half of the stage-two registers were placed beside stage one (run 22),
# and with the bands made fences the placer diverged (GPL-0307). Six rows at
# the core edge take a register every 1.7 um along each row.
set core [$block getCoreArea]
set row_height 270
set band_rows 6
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set orients [dict create]
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# the register behind a port, through any buffers and inverters
proc stage_register {bterm} {
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "SDF*" $master] && $pin in {D QN}} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set next [expr {[$iterm isInputSignal] ? "Y" : "A"}]
        if {[$bterm getIoType] eq "INPUT" ? $next eq "Y" : $next eq "A"} {
          lappend nets [[$inst findITerm $next] getNet]
        }
      }
    }
  }
  return ""
}

set held 0
foreach side {credit_in credit_out} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match "${side}_*" [$bterm getName]]} {
      lappend pins [list [[$bterm getBBox] xMin] $bterm]
    }
  }
  set rank 0
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry pin_x bterm
    set register [stage_register $bterm]
    if {$register eq ""} {
      error "no stage register on [$bterm getName]"
    }
    set row [expr {$rank % $band_rows}]
    if {$side eq "credit_in"} {
      set y [expr {[$core yMax] - ($row + 1) * $row_height}]
    } else {
      set y [expr {[$core yMin] + $row * $row_height}]
    }
    set width [[$register getMaster] getWidth]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
    $register setOrient [dict get $orients $y]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr rank
    incr held
  }
}
puts "bus place: $held through-bus registers held in their bands"
