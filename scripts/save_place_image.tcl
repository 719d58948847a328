# placement picture of the final database, without signal routing, for the README
set results build/flow/results/asap7/yadkin_nfa/base
if {[info exists ::env(IMAGE_RESULTS)]} {
  set results $::env(IMAGE_RESULTS)
}
set image build/flow/layout_place.png
if {[info exists ::env(IMAGE_FILE)]} {
  set image $::env(IMAGE_FILE)
}
set work build/flow/layout_place
file mkdir [file dirname $work]
read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# picture scale
set width 700
set scale [expr {$width / $die_width}]
set height [expr {int(ceil($die_height * $scale))}]
set legend_height 44
proc px {x} {
  return [format %.1f [expr {$x / double($::dbu) * $::scale}]]
}
proc py {y} {
  return [format %.1f [expr {$::height - $y / double($::dbu) * $::scale}]]
}

# cells and macros only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Regions" visible false
save_image -area [list 0 0 $die_width $die_height] -resolution [expr {1.0 / $scale}] $work.png

# overlay drawn by ImageMagick
set draw [open $work.mvg w]
puts $draw "viewbox 0 0 $width [expr {$height + $legend_height}]"
puts $draw "font 'DejaVu-Sans-Condensed'"

# register groups, each cell at least two pixels high
set groups {
  stage_one {#ff4fd8} {stage-one registers} {u_credit_pipe.stage1_data*}
  stage_two {#ff9f1c} {stage-two registers} {u_credit_pipe.credit_out_data*}
  workers {#2ee6ff} {workers and crossbar} {gen_worker* u_crossbar.*}
  worklist {#8cff3c} {worklist} {u_worklist.*}
  filter {#fff04a} {visited filter} {u_visited_filter.*}
}
foreach {group colour label patterns} $groups {
  set count($group) 0
  puts $draw "fill '$colour' stroke none"
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock]} continue
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    set box [$inst getBBox]
    set y1 [py [$box yMin]]
    set y0 [expr {min([py [$box yMax]], $y1 - 2)}]
    puts $draw "rectangle [px [$box xMin]],$y0 [px [$box xMax]],$y1"
    incr count($group)
  }
}

# through-bus bands, dashed
foreach {region colour} {stage_one_band {#ff4fd8} stage_two_band {#ff9f1c}} {
  set box [lindex [[$block findRegion $region] getBoundaries] 0]
  puts $draw "fill none stroke '$colour' stroke-width 1 stroke-dasharray 5 3"
  puts $draw "rectangle [px [$box xMin]],[py [$box yMax]] [px [$box xMax]],[py [$box yMin]]"
}
puts $draw "stroke-dasharray none"

# a label of several lines with a dark box behind it
set font_size 9
set line_height 10
proc draw_label {draw lines x y anchor} {
  set text_width 0
  foreach line $lines {
    set text_width [expr {max($text_width, 0.55 * $::font_size * [string length $line])}]
  }
  set box_height [expr {$::line_height * [llength $lines] + 3}]
  if {$anchor eq "end"} {
    set x0 [expr {$x - $text_width - 4}]
  } else {
    set x0 [expr {$x - $text_width / 2 - 2}]
  }
  set y0 [expr {$y - $box_height / 2.0}]
  puts $draw "fill '#000000c0' stroke none"
  puts $draw [format "rectangle %.1f,%.1f %.1f,%.1f" $x0 $y0 [expr {$x0 + $text_width + 4}] [expr {$y0 + $box_height}]]
  puts $draw "fill white font-size $::font_size text-anchor middle"
  set line_y [expr {$y0 + $::line_height}]
  foreach line $lines {
    puts $draw [format "text %.1f,%.1f '%s'" [expr {$x0 + $text_width / 2 + 2}] $line_y $line]
    set line_y [expr {$line_y + $::line_height}]
  }
}

# macros, outlined and named inside where the name fits, else beside on the west
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $draw "fill '#1c2740' stroke white stroke-width 2"
  puts $draw "rectangle [px [$box xMin]],[py [$box yMax]] [px [$box xMax]],[py [$box yMin]]"
  set name [string map {\\ ""} [$inst getName]]
  set lines [lmap part [split $name .] {string cat $part .}]
  set lines [lreplace $lines end end [string trimright [lindex $lines end] .]]
  set longest [tcl::mathfunc::max {*}[lmap line $lines {string length $line}]]
  set box_width [expr {[px [$box xMax]] - [px [$box xMin]]}]
  set y [expr {([py [$box yMin]] + [py [$box yMax]]) / 2.0}]
  if {0.55 * $font_size * $longest + 4 <= $box_width} {
    draw_label $draw $lines [expr {([px [$box xMin]] + [px [$box xMax]]) / 2.0}] $y middle
  } else {
    draw_label $draw $lines [expr {[px [$box xMin]] - 3}] $y end
  }
}

# channel between the bank columns, marked below the lowest banks
set west_edge 0
set east_edge 1e12
set bank_bottom 1e12
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match "gen_bank*" $name]} continue
  set box [$inst getBBox]
  set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
  if {[$box xMax] < [$die dx] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set north [lindex [[$block findRegion stage_one_band] getBoundaries] 0]
set south [lindex [[$block findRegion stage_two_band] getBoundaries] 0]
set arrow_y [py [expr {([$south yMax] + $bank_bottom) / 2.0}]]
puts $draw "fill none stroke white stroke-width 1.5"
puts $draw "line [px $west_edge],$arrow_y [px $east_edge],$arrow_y"
puts $draw "fill white stroke none"
set left [px $west_edge]
set right [px $east_edge]
puts $draw "polygon $left,$arrow_y [expr {$left + 7}],[expr {$arrow_y - 4}] [expr {$left + 7}],[expr {$arrow_y + 4}]"
puts $draw "polygon $right,$arrow_y [expr {$right - 7}],[expr {$arrow_y - 4}] [expr {$right - 7}],[expr {$arrow_y + 4}]"
draw_label $draw {{crossbar channel}} [expr {($left + $right) / 2.0}] [expr {$arrow_y - 12}] middle

# band names
draw_label $draw {{stage-one band}} [expr {$width - 8}] [expr {[py [$north yMin]] + 10}] end
draw_label $draw {{stage-two band}} [expr {$width - 8}] [expr {[py [$south yMax]] - 10}] end

# legend
set x 8
set y [expr {$height + 14}]
foreach {group colour label patterns} $groups {
  set text "$label ($count($group))"
  set text_width [expr {0.5 * 11 * [string length $text]}]
  if {$x + 14 + $text_width > $width} {
    set x 8
    set y [expr {$y + 18}]
  }
  puts $draw "fill '$colour' stroke none"
  puts $draw [format "rectangle %.1f,%.1f %.1f,%.1f" $x [expr {$y - 8}] [expr {$x + 10}] [expr {$y + 2}]]
  puts $draw "fill white font-size 11 text-anchor start"
  puts $draw [format "text %.1f,%.1f '%s'" [expr {$x + 14}] [expr {$y + 2}] $text]
  set x [expr {$x + 14 + $text_width + 16}]
}
close $draw

# The cells are dimmed so that the colours stand out. This ImageMagick's policy
# refuses draw files given as @file, so the overlay is read as an MVG image.
exec convert $work.png -alpha off -modulate 55 -background black \
  -extent ${width}x[expr {$height + $legend_height}] ( -background none mvg:$work.mvg ) \
  -composite +dither -colors 64 -strip $image
puts "layout_place: $image, [join [lmap {group colour label patterns} $groups {string cat $count($group) " " $label}] {, }]"
