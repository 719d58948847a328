# The tree builder makes its delay buffers of the root buffer and the leaves
# ahead of the clock gates of the sink buffer, both BUFx12, though most of
# them drive one buffer or two to four gates (run 24: 62 delay buffers and 92
# leaves, about 1.6 mW of the trunk's 2.4 mW at TT). Each buffer that the tree
# builder put on the core clock's trunk takes the cheapest size that keeps
# the arrival at the pins it drives within 2 ps at both corners on placement
# estimates, with their slew within 35 ps or no worse. A gate is timed at its
# output, so that its input slew counts. The trunk is sized a level at a time
# from the root, every open buffer of a level a size a round, so that each
# level makes up for the one above. It runs after the steps that hang pins on
# trunk nets, since those loads would slow a net whose driver is already small.
proc trunk_points {inst} {
  set points {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set cell [get_cells [$load getName]]
    set input [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
    set output $input
    if {[string match "ICG*" [[$load getMaster] getName]]} {
      set output [get_pins -of_objects $cell -filter "name == GCLK"]
    }
    lappend points [list $output $input]
  }
  return $points
}

proc trunk_state {points} {
  set state {}
  foreach point $points {
    lassign $point output input
    set arrival {}
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise] {
      if {$clock eq "clk"} {
        set arrival $corners
      }
    }
    lappend state [list $arrival [get_property $input slew_max]]
  }
  return $state
}

# the largest arrival change in ps, or -1 where a slew passes its limit
proc trunk_error {was now} {
  set worst 0.0
  foreach old $was new $now {
    lassign $old old_arrival old_slew
    lassign $new new_arrival new_slew
    if {$new_slew > max($old_slew, 35.0)} {
      return -1
    }
    dict for {corner time} $old_arrival {
      if {![dict exists $new_arrival $corner]} {
        return -1
      }
      set change [expr {[sta::time_sta_ui [dict get $new_arrival $corner]] - [sta::time_sta_ui $time]}]
      set worst [expr {max($worst, abs($change))}]
    }
  }
  return $worst
}

# A swap leaves the estimate of the buffer's nets stale until they are
# estimated again, and only a clock latency report brings the arrivals up to
# date.
proc trunk_resize {inst size} {
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  foreach iterm [list [$inst findITerm A] [$inst findITerm Y]] {
    est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
  }
}

proc trunk_update {} {
  with_output_to_variable report { report_clock_latency -clock clk }
}

set trunk_levels [dict create]
set nets [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} continue
    lappend nets [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
    if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      dict lappend trunk_levels $level $inst
    }
  }
}

set trunk_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx8 BUFx12}
set trunk_rounds 0
trunk_update
foreach level [lsort -integer [dict keys $trunk_levels]] {
  set open [dict get $trunk_levels $level]
  set targets [dict create]
  set errors [dict create]
  foreach inst $open {
    set points [trunk_points $inst]
    dict set targets [$inst getName] [list $points [trunk_state $points]]
  }
  foreach size $trunk_sizes {
    foreach inst $open {
      trunk_resize $inst $size
    }
    trunk_update
    incr trunk_rounds
    set left {}
    foreach inst $open {
      lassign [dict get $targets [$inst getName]] points was
      set error [trunk_error $was [trunk_state $points]]
      dict set errors [$inst getName] $size $error
      if {$error < 0 || $error > 2.0} {
        lappend left $inst
      }
    }
    set open $left
    if {[llength $open] == 0} break
  }

  # no size fits: the one with the least change
  foreach inst $open {
    set best BUFx12
    set least ""
    dict for {size error} [dict get $errors [$inst getName]] {
      if {$error >= 0 && ($least eq "" || $error < $least)} {
        set best $size
        set least $error
      }
    }
    trunk_resize $inst $best
  }
  if {[llength $open] > 0} {
    trunk_update
  }
}
set trunk_counts [dict create]
dict for {level insts} $trunk_levels {
  foreach inst $insts {
    dict incr trunk_counts [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
  }
}
puts "clock tree: [tcl::mathop::+ {*}[dict values $trunk_counts]] trunk buffers sized in $trunk_rounds rounds: $trunk_counts"
estimate_parasitics -placement
