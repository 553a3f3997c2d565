source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]
source [file normalize [file join [file dirname [info script]] .. flow settings.tcl]]
source $::env(CIRE_BUILD)/rules/reserved_tracks.tcl

set tech [ord::get_db_tech]
set dbu  [$tech getDbUnitsPerMicron]
set die  [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set width  [$die getDX]
set height [$die getDY]

proc microns {value} {
  expr {$value / double($::dbu)}
}

# Rectangles are written from the die's lower left corner, which is the abstract's origin.
proc lef_rect {x_low y_low x_high y_high} {
  set corners {}
  foreach {x y} [list $x_low $y_low $x_high $y_high] {
    lappend corners [microns [expr {$x - $::origin_x}]] [microns [expr {$y - $::origin_y}]]
  }
  return "RECT $corners ;"
}

# LAYERS
# Every routing layer from the lowest signal layer to the top strap layer is covered. The
# reserved layer is covered in strips between its reserved tracks.
regexp {^(\S+)-} $signal_layers -> bottom_name
set bottom_level [[$tech findLayer $bottom_name] getRoutingLevel]
set top_level [[$tech findLayer $top_strap_layer] getRoutingLevel]
set reserved [$tech findLayer $reserved_layer]
set covered {}
for {set level $bottom_level} {$level <= $top_level} {incr level} {
  lappend covered [$tech findRoutingLayer $level]
}

# PIN OPENINGS
# Each pin shape is left open by the spacing that a wire of its own width needs to the
# obstruction beside it, and no further.
set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set openings {}
set pins {}
foreach bterm [$block getBTerms] {
  dict set pins [$bterm getName] $bterm
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ni $covered} {
        continue
      }
      set spacing [$layer getSpacing [expr {min([$box getDX], [$box getDY])}] [expr {max([$box getDX], [$box getDY])}]]
      set opening [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      dict lappend openings $layer [odb::andSet $opening $die_set]
    }
  }
}

# RESERVED TRACK STRIPS
# A bus wire of the reserved width keeps the layer's spacing for that width from the strips
# on both sides. Tracks are counted from the die origin.
set track_spacing [$reserved getSpacing $reserved_width $width]
set track_keepout [expr {$reserved_width / 2 + $track_spacing}]
set first_track [expr {int(floor(double(-$reserved_offset) / $reserved_pitch))}]
set strips {}
for {set track $first_track} {$reserved_offset + $track * $reserved_pitch < $height} {incr track} {
  set strip_low  [expr {max(0, $reserved_offset + $track * $reserved_pitch + $track_keepout)}]
  set strip_high [expr {min($height, $reserved_offset + ($track + 1) * $reserved_pitch - $track_keepout)}]
  if {$strip_high > $strip_low} {
    lappend strips [odb::newSetFromRect [$die xMin] [expr {$origin_y + $strip_low}] [$die xMax] [expr {$origin_y + $strip_high}]]
  }
}
set strip_set [odb::orSets $strips]

# RESERVED LAYER SHAPES
# Every block shape on the reserved layer must lie inside a strip and keep the spacing of
# its own width and run length from a bus wire on the nearest reserved track.
proc clear_of_tracks {x_low y_low x_high y_high} {
  set dx [expr {$x_high - $x_low}]
  set dy [expr {$y_high - $y_low}]
  set spacing [$::reserved getSpacing [expr {max(min($dx, $dy), $::reserved_width)}] $dx]
  set keepout [expr {$::reserved_width / 2 + $spacing}]
  set y_low  [expr {$y_low - $::origin_y}]
  set y_high [expr {$y_high - $::origin_y}]
  set track [expr {($y_low - $keepout - $::reserved_offset) / $::reserved_pitch + 1}]
  set center [expr {$::reserved_offset + $track * $::reserved_pitch}]
  if {$center - $keepout < $y_high} {
    return 0
  }
  expr {$x_low >= [$::die xMin] && $x_high <= [$::die xMax] && $y_low >= 0 && $y_high <= $::height}
}

set checked 0
set offenders {}
proc check_shape {owner x_low y_low x_high y_high} {
  incr ::checked
  if {![clear_of_tracks $x_low $y_low $x_high $y_high]} {
    lappend ::offenders "$owner [microns $x_low] [microns $y_low] [microns $x_high] [microns $y_high]"
  }
}

foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $reserved} {
        error "hand-off: [$master getName] has shapes on $reserved_layer, which this abstract does not place"
      }
    }
  }
}

set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[$via_box getTechLayer] eq $reserved} {
            check_shape [$net getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
          }
        }
      } elseif {[$box getTechLayer] eq $reserved} {
        check_shape [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      if {[$shape getTechLayer] eq $reserved} {
        check_shape [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] via_x via_y
    foreach via_box [$via getBoxes] {
      if {[$via_box getTechLayer] eq $reserved} {
        check_shape [$net getName] [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
          [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $reserved} {
    set box [$fill getRect]
    check_shape fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
dict for {name bterm} $pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $reserved} {
        check_shape "pin $name" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
puts "handoff_lef: $checked $reserved_layer shapes, [llength $offenders] within the spacing of a reserved track"
if {[llength $offenders] > 0} {
  foreach offender [lrange $offenders 0 9] {
    puts "handoff_lef: $offender"
  }
  error "hand-off: [llength $offenders] block shapes leave no room for a bus wire on a reserved track"
}

# ANTENNA AREAS
# Signal pins carry the gate and diffusion area that their net reaches inside the block, and
# the metal and cut area of that net on each layer.
proc antenna_lines {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set model [$mterm getDefaultAntennaModel]
    if {$model ne "NULL"} {
      foreach pair [$model getGateArea] {
        set gate [expr {$gate + [lindex $pair 0]}]
      }
    }
    foreach pair [$mterm getDiffArea] {
      set diffusion [expr {$diffusion + [lindex $pair 0]}]
    }
  }
  set areas {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        dict incr areas [[$shape getTechLayer] getName] [expr {[$shape getDX] * [$shape getDY]}]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach via_box [$via getBoxes] {
        if {[[$via_box getTechLayer] getType] eq "CUT"} {
          dict incr areas [[$via_box getTechLayer] getName] [expr {[$via_box getDX] * [$via_box getDY]}]
        }
      }
    }
  }
  set lines {}
  dict for {layer area} $areas {
    set kind [expr {[[$::tech findLayer $layer] getType] eq "CUT" ? "CUT" : "METAL"}]
    lappend lines [format "ANTENNAPARTIAL%sAREA %.4f LAYER %s ;" $kind [expr {$area / double($::dbu * $::dbu)}] $layer]
  }
  if {$gate > 0} {
    lappend lines [format "ANTENNAGATEAREA %.4f ;" $gate]
  }
  if {$diffusion > 0} {
    lappend lines [format "ANTENNADIFFAREA %.4f ;" $diffusion]
  }
  return $lines
}

# SYMMETRY
# A flip about the x axis is offered only where it brings every reserved track back onto a
# reserved track, which needs the height to be a whole number of reserved pitches.
set flip_x [expr {($height - 2 * $reserved_offset) % $reserved_pitch == 0}]

# ABSTRACT
set site [[lindex [$block getRows] 0] getSite]
set out [open $::env(CIRE_VIEW) w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO [$block getName]"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN [$block getName] 0 0 ;"
puts $out "  SIZE [microns $width] BY [microns $height] ;"
if {$flip_x} {
  puts $out "  SYMMETRY X ;"
}
puts $out "  SITE [$site getName] ;"

set uses {POWER POWER GROUND GROUND CLOCK CLOCK ANALOG ANALOG}
foreach name [lsort -dictionary [dict keys $pins]] {
  set bterm [dict get $pins $name]
  set use [expr {[dict exists $uses [$bterm getSigType]] ? [dict get $uses [$bterm getSigType]] : "SIGNAL"}]
  # The pin placer leaves every port a signal, so a clock port is found by its net.
  if {$use eq "SIGNAL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
    set use CLOCK
  }
  set direction [expr {[$bterm getIoType] eq "FEEDTHRU" ? "INOUT" : [$bterm getIoType]}]
  puts $out "  PIN $name"
  puts $out "    DIRECTION $direction ;"
  puts $out "    USE $use ;"
  if {$use ni {POWER GROUND}} {
    foreach line [antenna_lines $bterm] {
      puts $out "    $line"
    }
  }
  foreach bpin [$bterm getBPins] {
    set shapes_by_layer {}
    foreach box [$bpin getBoxes] {
      dict lappend shapes_by_layer [[$box getTechLayer] getName] [lef_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $out "    PORT"
    dict for {layer rects} $shapes_by_layer {
      puts $out "      LAYER $layer ;"
      foreach rect $rects {
        puts $out "        $rect"
      }
    }
    puts $out "    END"
  }
  puts $out "  END $name"
}

# OBSTRUCTIONS
# The merged rectangles are far wider than any block wire beside a pin or a reserved track,
# so each layer's obstruction takes the layer's minimum width for its spacing rules.
# Otherwise the chip router would keep wide-metal spacing from it, which the openings do
# not leave.
set covers {}
foreach layer $covered {
  if {$layer eq $reserved} {
    set cover $strip_set
  } else {
    set cover $die_set
  }
  if {[dict exists $openings $layer]} {
    set cover [odb::subtractSet $cover [odb::orSets [dict get $openings $layer]]]
  }
  dict set covers $layer $cover
}

# A cut layer is covered where a via could find both its landings open. That happens where
# the reserved tracks pass under the supply pins, or meet the pin openings at the die edges,
# and the cut layer is then covered over the whole outline, since the chip places no via
# inside it.
set cuts {}
foreach lower [lrange $covered 0 end-1] upper [lrange $covered 1 end] {
  set open_lower [odb::subtractSet $die_set [dict get $covers $lower]]
  set open_upper [odb::subtractSet $die_set [dict get $covers $upper]]
  if {[llength [odb::getRectangles [odb::andSet $open_lower $open_upper]]] > 0} {
    dict set cuts $lower [$lower getUpperLayer]
  }
}

puts $out "  OBS"
set summary {}
foreach layer $covered {
  set rects [odb::getRectangles [dict get $covers $layer]]
  puts $out "    LAYER [$layer getName] DESIGNRULEWIDTH [microns [$layer getMinWidth]] ;"
  foreach rect $rects {
    puts $out "      [lef_rect [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]"
  }
  lappend summary "[$layer getName] [llength $rects]"
  if {[dict exists $cuts $layer]} {
    set cut [dict get $cuts $layer]
    puts $out "    LAYER [$cut getName] ;"
    puts $out "      [lef_rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
    lappend summary "[$cut getName] 1"
  }
}
puts $out "  END"
puts $out "END [$block getName]"
puts $out ""
puts $out "END LIBRARY"
close $out

puts "handoff_lef: [dict size $pins] pins, obstruction rectangles [join $summary {, }]"
puts "handoff_lef: [microns $width] x [microns $height] um, site [$site getName], [expr {$flip_x ? {R0 and MX} : {R0 only}}]"
puts "handoff_lef: [file size $::env(CIRE_VIEW)] bytes in $::env(CIRE_VIEW)"
