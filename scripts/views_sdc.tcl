set project [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)

# both corners of the views in one session
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
read_db $results/6_final.odb
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef

# The registers are chosen in the functional mode alone. With scan_en and
# test_mode held at 1, the kit's clock-gate views pass no rising edge in
# OpenSTA, so a shift session would leave the gated registers out of the
# mean. The tree is the same in both modes, and sign-off reads the same mean
# arrival in each.
set ::clock_tree_built 1
unset -nocomplain ::env(TEST_PORTS_FREE)
source $project/constraints/yadkin_nfa_func.sdc

# references as the timer holds them
set effective [file join $results views_func_effective.sdc]
write_sdc -no_timestamp $effective
set handle [open $effective]
set held [read $handle]
close $handle
set reference [dict create]
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $held] {
  dict lappend reference $clock $pin
}
set mean [dict create]
dict for {clock pins} $reference {
  set pins [lsort -unique $pins]
  if {[llength $pins] != 1} {
    error "views_sdc: $clock port delays refer to [llength $pins] registers: $pins"
  }
  dict set reference $clock [lindex $pins 0]
  foreach corner {slow fast} {
    dict set mean $clock $corner [mean_clock_arrival $clock $corner]
  }
  puts [format "views_sdc: %s reference %s, mean arrival %.1f ps at SS and %.1f ps at FF" $clock \
    [lindex $pins 0] [dict get $mean $clock slow] [dict get $mean $clock fast]]
}

# Conditions of the constraints are evaluated in a plain interpreter that
# holds the routed state and the sign-off setting of the flow's switches.
proc resolved_text {path} {
  set scratch [interp create]
  $scratch eval {set ::clock_tree_built 1}
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set text [resolve_lines $scratch $lines $path]
  interp delete $scratch
  return $text
}

proc resolve_lines {scratch lines path} {
  global reference mean
  set out {}
  set comments {}
  set command {}
  foreach line $lines {
    if {$command eq {} && [regexp {^\s*#} $line]} {
      lappend comments $line
      continue
    }
    if {$command eq {} && [string trim $line] eq {}} {
      lappend out {*}$comments $line
      set comments {}
      continue
    }
    append command $line \n
    if {![info complete $command]} continue
    set words [string trim $command]
    set command {}
    regexp {^\S+} $words first

    # the library that resolves the references
    if {[regexp {^source\s+\S*/sdc\.tcl$} $words]} {
      set comments {}
      continue
    }

    # a reference register in place of the request for one
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $words -> variable clock]} {
      if {![dict exists $reference $clock]} { error "views_sdc: $path: no register found for $clock" }
      $scratch eval [list set ::reference_variable($variable) $clock]
      lappend out {*}$comments
      set comments {}
      lappend out "# Port budgets on $clock count from the clock arrival at this register, the one"
      lappend out "# nearest the mean arrival of the $clock registers at SS and FF together"
      lappend out [format "# (%.1f ps at SS and %.1f ps at FF after the %s port's driver, with the" \
        [dict get $mean $clock slow] [dict get $mean $clock fast] $clock]
      lappend out "# routed parasitics)."
      lappend out "set ${clock}_reference \[get_pins {[dict get $reference $clock]}\]"
      continue
    }

    if {$first eq "if"} {
      if {[llength $words] != 3} { error "views_sdc: $path: an if with else is not resolved: $words" }
      set kept [$scratch eval [list expr [lindex $words 1]]]
      if {$kept} {
        lappend out {*}$comments
        set body [split [string trim [lindex $words 2] \n] \n]
        lappend out {*}[resolve_lines $scratch [lmap line $body { regsub {^  } $line {} }] $path]
      }
      set comments {}
      continue
    }

    # A setting that the scratch interpreter can evaluate and that reads the
    # environment is one of the flow's switches, so it is left out.
    if {$first eq "set" && ![catch {$scratch eval $words}] && [string match {*::env(*} $words]} {
      set comments {}
      continue
    }

    foreach {variable clock} [$scratch eval {array get ::reference_variable}] {
      set words [string map [list "\{*\}\$$variable" "-clock $clock -reference_pin \$${clock}_reference"] $words]
    }
    lappend out {*}$comments {*}[split $words \n]
    set comments {}
  }
  lappend out {*}$comments
  return $out
}

foreach mode {func shift} {
  set source constraints/yadkin_nfa_$mode.sdc
  set lines [resolved_text $project/$source]
  set text [string trim [regsub -all {\n{3,}} [join $lines \n] \n\n]]
  foreach word {at_mean_arrival mean_clock_arrival clock_tree_built ::env( \{*\}} {
    if {[string first $word $text] >= 0} { error "views_sdc: $source: $word is left in the view" }
  }
  if {[regexp {(^|[\s\{\"'])/(opt|work|var|home|tmp|usr)/} $text found]} {
    error "views_sdc: $source: an absolute path is left in the view: $found"
  }
  set handle [open $views/yadkin_nfa_$mode.sdc w]
  puts $handle "# written by scripts/views_sdc.tcl from $source, with its references resolved"
  puts $handle ""
  puts $handle $text
  close $handle
  puts "views_sdc: wrote $views/yadkin_nfa_$mode.sdc"
}
puts "views_sdc: finished"
