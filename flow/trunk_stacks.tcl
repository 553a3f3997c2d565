# TRUNK PIN STACKS
# Every cell pin on a clock trunk net gets a straight Via1-Via2-Via3 stack up to Metal4 before
# detailed routing, on a Metal2 and Metal3 track crossing inside the pin. Left to the router,
# a fifth of these pins stepped aside on Metal2 or Metal3, mostly because another net's
# Metal3 wire already ran over the pin. Metal2 and Metal3 get a patch of minimum area, which
# also keeps other nets off the stack.
proc trunk_stack_vias {} {
  set tech [ord::get_db_tech]
  list [$tech findVia Via1_XY] [$tech findVia Via2_YX] [$tech findVia Via3_XY]
}

# Master shapes of a placed instance in database units
proc placed_box {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  lassign $box x1 y1 x2 y2
  if {[$inst getOrient] in {MY R180}} {
    lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
  }
  if {[$inst getOrient] in {MX R180}} {
    lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
  }
  list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]
}

proc pin_boxes {iterm layer_name} {
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [placed_box [$iterm getInst] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $boxes
}

# Every other Metal1 shape of the instance: obstructions and the other pins
proc other_metal1 {iterm} {
  set inst [$iterm getInst]
  set boxes {}
  foreach box [[$inst getMaster] getObstructions] {
    if {[[$box getTechLayer] getName] eq "Metal1"} {
      lappend boxes [placed_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  foreach other [$inst getITerms] {
    if {$other ne $iterm} {
      lappend boxes {*}[pin_boxes $other Metal1]
    }
  }
  return $boxes
}

proc boxes_apart {box others spacing} {
  lassign $box x1 y1 x2 y2
  foreach other $others {
    lassign $other ox1 oy1 ox2 oy2
    if {$ox1 < $x2 + $spacing && $ox2 > $x1 - $spacing && $oy1 < $y2 + $spacing && $oy2 > $y1 - $spacing} {
      return 0
    }
  }
  return 1
}

# Shapes already on Metal2 to Metal4 near the cells: power wires and the stacks laid so far
set stack_bucket 5000
set laid_stacks {}
proc stack_index_add {layer box} {
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / $::stack_bucket}]} {$bx <= $x2 / $::stack_bucket} {incr bx} {
    for {set by [expr {$y1 / $::stack_bucket}]} {$by <= $y2 / $::stack_bucket} {incr by} {
      dict lappend ::stack_index "$layer $bx $by" $box
    }
  }
}

proc stack_index_clear {layer box spacing} {
  lassign $box x1 y1 x2 y2
  set x1 [expr {$x1 - $spacing}]
  set y1 [expr {$y1 - $spacing}]
  set x2 [expr {$x2 + $spacing}]
  set y2 [expr {$y2 + $spacing}]
  for {set bx [expr {$x1 / $::stack_bucket}]} {$bx <= $x2 / $::stack_bucket} {incr bx} {
    for {set by [expr {$y1 / $::stack_bucket}]} {$by <= $y2 / $::stack_bucket} {incr by} {
      if {![dict exists $::stack_index "$layer $bx $by"]} {
        continue
      }
      foreach other [dict get $::stack_index "$layer $bx $by"] {
        lassign $other ox1 oy1 ox2 oy2
        if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
          return 0
        }
      }
    }
  }
  return 1
}

proc index_power_wires {} {
  set block [ord::get_db_block]
  set ::stack_index {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in {Metal2 Metal3 Metal4}} {
          stack_index_add $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

# Stack points on a pin, best first. The x of a point is always on a Metal2 and Metal4 track
# and its y on a Metal3 track. First come points whose Via1 Metal1 pad lies inside the pin.
# The clock gate's CLK pin is too narrow for that, so next come points whose cut lies inside
# the pin and whose pad reaches out of it, clear of every other Metal1 shape of the cell.
proc stack_candidates {iterm x_pitch y_pitch} {
  set tech   [ord::get_db_tech]
  set inside {}
  set beside {}
  set others ""
  set cell [placed_box [$iterm getInst] [list 0 0 [[[$iterm getInst] getMaster] getWidth] [[[$iterm getInst] getMaster] getHeight]]]
  foreach box [pin_boxes $iterm Metal1] {
    lassign $box px1 py1 px2 py2
    foreach {name half_x half_y} {Via1_XY 145 105 Via1_YX 105 145} {
      set via [$tech findVia $name]
      # cut of 0.19 um, at least 0.01 um inside the pin
      set first_x [expr {int(ceil(($px1 + 105) / double($x_pitch))) * $x_pitch}]
      set first_y [expr {int(ceil(($py1 + 105) / double($y_pitch))) * $y_pitch}]
      for {set x $first_x} {$x + 105 <= $px2} {incr x $x_pitch} {
        for {set y $first_y} {$y + 105 <= $py2} {incr y $y_pitch} {
          set pad [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
          lassign $pad x1 y1 x2 y2
          if {$x1 >= $px1 && $x2 <= $px2 && $y1 >= $py1 && $y2 <= $py2} {
            lappend inside [list $x $y $via]
            continue
          }
          if {$others eq ""} {
            set others [other_metal1 $iterm]
          }
          lassign $cell cx1 cy1 cx2 cy2
          if {$x1 >= $cx1 + 90 && $x2 <= $cx2 - 90 && $y1 >= $cy1 + 90 && $y2 <= $cy2 - 90 &&
              [boxes_apart $pad $others 180]} {
            lappend beside [list $x $y $via]
          }
        }
      }
    }
  }
  concat $inside $beside
}

proc lay_trunk_stacks {nets {fresh_index 1}} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  lassign [trunk_stack_vias] via1_xy via2 via3
  set metal1 [$tech findLayer Metal1]
  set x_pitch 480
  set y_pitch 420
  set spacing 240
  # minimum-area patches, 0.2 um wide and 0.72 um long along each layer's direction
  set patch_half_length 360
  set patch_half_width  100

  if {$fresh_index} {
    index_power_wires
  }

  set laid 0
  set missed {}
  set ::missed_pins {}
  foreach net $nets {
    set stacks {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set found {}
      foreach candidate [stack_candidates $iterm $x_pitch $y_pitch] {
        lassign $candidate x y via1
        foreach shift {0 -260 260} {
          set m2 [list [expr {$x - $patch_half_width}] [expr {$y - $patch_half_length + $shift}] [expr {$x + $patch_half_width}] [expr {$y + $patch_half_length + $shift}]]
          set m3 [list [expr {$x - $patch_half_length + $shift}] [expr {$y - $patch_half_width}] [expr {$x + $patch_half_length + $shift}] [expr {$y + $patch_half_width}]]
          set m4 [list [expr {$x - 100}] [expr {$y - 145}] [expr {$x + 100}] [expr {$y + 145}]]
          if {[stack_index_clear Metal2 $m2 $spacing] && [stack_index_clear Metal3 $m3 $spacing] &&
              [stack_index_clear Metal4 $m4 $spacing]} {
            set found [list $x $y $via1 $shift $m2 $m3 $m4]
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        lappend missed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend ::missed_pins $iterm
        continue
      }
      lassign $found x y via1 shift m2 m3 m4
      stack_index_add Metal2 $m2
      stack_index_add Metal3 $m3
      stack_index_add Metal4 $m4
      dict lappend ::laid_stacks $net [list Metal2 $m2] [list Metal3 $m3] [list Metal4 $m4]
      lappend stacks [list $x $y $iterm $via1 $shift]
    }
    if {[llength $stacks] == 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set wire [odb::dbWire_create $net]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach stack $stacks {
      lassign $stack x y iterm via1 shift
      $encoder newPath $metal1 ROUTED
      $encoder addPoint $x $y
      $encoder addITerm $iterm
      $encoder addTechVia $via1
      $encoder addRect -$patch_half_width [expr {$shift - $patch_half_length}] $patch_half_width [expr {$shift + $patch_half_length}]
      $encoder addTechVia $via2
      $encoder addRect [expr {$shift - $patch_half_length}] -$patch_half_width [expr {$shift + $patch_half_length}] $patch_half_width
      $encoder addTechVia $via3
    }
    $encoder end
    incr laid [llength $stacks]
  }
  puts "trunk_stacks laid $laid, without room [llength $missed]"
  foreach pin [lrange $missed 0 19] {
    puts "trunk_stacks no room at $pin"
  }
  return [llength $missed]
}

# PLACEMENT
# A trunk cell whose pin lies under a Metal4 power stitch cannot take a stack there, so it
# moves along its row to the nearest site where every one of its trunk pins has room.
proc pin_room {iterm} {
  foreach candidate [stack_candidates $iterm 480 420] {
    lassign $candidate x y
    set m4 [list [expr {$x - 100}] [expr {$y - 145}] [expr {$x + 100}] [expr {$y + 145}]]
    set m3 [list [expr {$x - 360}] [expr {$y - 100}] [expr {$x + 360}] [expr {$y + 100}]]
    set m2 [list [expr {$x - 100}] [expr {$y - 360}] [expr {$x + 100}] [expr {$y + 360}]]
    if {[stack_index_clear Metal4 $m4 240] && [stack_index_clear Metal3 $m3 240] &&
        [stack_index_clear Metal2 $m2 240]} {
      return [list Metal2 $m2 Metal3 $m3 Metal4 $m4]
    }
  }
  return {}
}

proc pin_has_room {iterm} {
  expr {[pin_room $iterm] ne ""}
}

# A moved cell keeps a site clear of the other trunk cells, which the legalizer cannot move.
proc clear_of_cells {inst others margin} {
  set box [$inst getBBox]
  foreach other $others {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] + $margin && [$other_box xMax] > [$box xMin] - $margin &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# With reserve set, each cell that has room keeps its stacks in the index, so that the
# cells after it see them and a trunk cell beside another one moves too.
proc clear_trunk_cells {nets site_width max_sites {reserve 0}} {
  index_power_wires
  set cells {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict lappend cells $inst $iterm
      }
    }
  }
  # Spares and other held cells stay where they are, so a moved cell must also clear them.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
      lappend held $inst
    }
  }
  set moved {}
  set stuck 0
  dict for {inst iterms} $cells {
    if {[lsearch -exact -not [lmap iterm $iterms {pin_has_room $iterm}] 1] >= 0} {
      lassign [$inst getLocation] x y
      set placed 0
      # Along the row, as it stands and then mirrored, which moves its pins along the row.
      set orient [$inst getOrient]
      foreach mirror [list $orient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]] {
        $inst setOrient $mirror
        for {set step [expr {$mirror eq $orient}]} {$step <= $max_sites && !$placed} {incr step} {
          foreach sign {1 -1} {
            $inst setLocation [expr {$x + $sign * $step * $site_width}] $y
            if {![clear_of_cells $inst [dict keys $cells] $site_width] || ![clear_of_cells $inst $held 0]} {
              continue
            }
            if {[lsearch -exact -not [lmap iterm $iterms {pin_has_room $iterm}] 1] < 0} {
              set placed 1
              break
            }
          }
        }
        if {$placed} {
          break
        }
      }
      if {!$placed} {
        $inst setOrient $orient
        $inst setLocation $x $y
        incr stuck
        continue
      }
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
    if {$reserve} {
      foreach iterm $iterms {
        foreach {layer box} [pin_room $iterm] {
          stack_index_add $layer $box
        }
      }
    }
  }
  puts "trunk_stacks moved [llength $moved] trunk cells to free sites, $stuck without a free site"
  return $moved
}

proc laid_stack_boxes {net} {
  if {![dict exists $::laid_stacks $net]} {
    return {}
  }
  dict get $::laid_stacks $net
}

# A cell whose pin has no room is mirrored in place, which moves its pins along the row
# without moving the cell. Every wire of its nets goes, and its trunk nets are returned to
# be laid again.
proc mirror_cells {iterms trunk} {
  set flipped {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[lsearch -exact $flipped $inst] >= 0} {
      continue
    }
    set before [$inst getBBox]
    lassign [list [$before xMin] [$before yMin]] x y
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    lassign [$inst getLocation] origin_x origin_y
    set after [$inst getBBox]
    $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
    lappend flipped $inst
  }
  set nets {}
  foreach inst $flipped {
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $trunk $net]} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

proc reindex_trunk_wires {nets trunk} {
  index_power_wires
  foreach net $nets {
    if {[dict exists $trunk $net] && [$net getWire] ne "NULL"} {
      foreach shape [wire_boxes $net] {
        stack_index_add {*}$shape
      }
    }
  }
}

# ECO
# The router may still move a stack aside to make way for another net. Each trunk net with
# wire below Metal4 gets its stacks laid again, every other net in their way loses its
# wire, and the detailed router then routes both anew.
proc trunk_nets_with_wire_below {nets layer_name} {
  set lowest [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
  set found {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set layer ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        set previous {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous] == 2 && $point ne $previous && [$layer getRoutingLevel] < $lowest} {
          lappend found $net
          break
        }
        set previous $point
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [$decoder getLayer]
      }
    }
  }
  return $found
}

# Shapes of a net's wire on Metal2 to Metal4; a via counts on both of its metal layers
proc wire_boxes {net} {
  set boxes {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in {Metal2 Metal3 Metal4}} {
        lappend boxes [list $layer $box]
      }
    }
  }
  return $boxes
}

proc mend_trunk_stacks {nets} {
  set block [ord::get_db_block]
  set broken [trunk_nets_with_wire_below $nets Metal4]
  if {[llength $broken] == 0} {
    puts "trunk_stacks none to mend"
    return 0
  }
  set trunk {}
  foreach net $nets {
    dict set trunk $net 1
  }

  # every wire near a pin of a broken net
  set near {}
  foreach net $broken {
    foreach iterm [$net getITerms] {
      foreach box [pin_boxes $iterm Metal1] {
        lassign $box x1 y1 x2 y2
        lappend near [list [expr {$x1 - 2000}] [expr {$y1 - 2000}] [expr {$x2 + 2000}] [expr {$y2 + 2000}]]
      }
    }
  }
  set neighbours {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $broken $net] >= 0} {
      continue
    }
    set bbox [$wire getBBox]
    foreach box $near {
      lassign $box x1 y1 x2 y2
      if {[$bbox xMin] < $x2 && [$bbox xMax] > $x1 && [$bbox yMin] < $y2 && [$bbox yMax] > $y1} {
        lappend neighbours $net
        break
      }
    }
  }

  # other trunk wires stay where they are and block the new stacks
  index_power_wires
  set others {}
  foreach net $neighbours {
    if {[dict exists $trunk $net]} {
      foreach shape [wire_boxes $net] {
        stack_index_add {*}$shape
      }
    } else {
      dict set others $net [wire_boxes $net]
    }
  }
  foreach net $broken {
    odb::dbWire_destroy [$net getWire]
  }
  set missed [lay_trunk_stacks $broken 0]

  # A pin still without room is blocked by a standing trunk wire. That trunk net is laid
  # anew too, after the nets of the blocked pins, which then take their places first.
  if {$missed > 0} {
    set blocked {}
    foreach iterm $::missed_pins {
      lappend blocked [$iterm getNet]
      foreach box [pin_boxes $iterm Metal1] {
        lassign $box x1 y1 x2 y2
        foreach net $neighbours {
          if {![dict exists $trunk $net] || [lsearch -exact $broken $net] >= 0 || [$net getWire] eq "NULL"} {
            continue
          }
          foreach shape [wire_boxes $net] {
            lassign $shape layer other
            if {![boxes_apart [list [expr {$x1 - 1000}] [expr {$y1 - 1000}] [expr {$x2 + 1000}] [expr {$y2 + 1000}]] [list $other] 0]} {
              lappend broken $net
              break
            }
          }
        }
      }
    }
    set broken [lsort -unique $broken]
    set first [lsort -unique $blocked]
    set order [concat $first [lmap net $broken {expr {[lsearch -exact $first $net] < 0 ? $net : [continue]}}]]
    foreach net $broken {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set ::laid_stacks {}
    index_power_wires
    foreach net $neighbours {
      if {[dict exists $trunk $net] && [lsearch -exact $broken $net] < 0} {
        foreach shape [wire_boxes $net] {
          stack_index_add {*}$shape
        }
      }
    }
    set missed [lay_trunk_stacks $order 0]
  }

  if {$missed > 0} {
    set nets [mirror_cells $::missed_pins $trunk]
    reindex_trunk_wires [lsort -unique [concat $neighbours $broken]] $trunk
    lappend broken {*}$nets
    set missed [lay_trunk_stacks $nets 0]
    puts "trunk_stacks mirrored the cells of [llength $nets] trunk nets, $missed pins still without room"
  }
  # An antenna diode that a repair put on a trunk net has no room for a stack on its pin
  # anywhere, so it goes, and the rounds that follow cure the net with metal bridges.
  set diodes {}
  set kept {}
  foreach iterm $::missed_pins {
    if {[[[$iterm getInst] getMaster] getName] eq $::antenna_cell} {
      lappend diodes [$iterm getInst]
    } else {
      lappend kept $iterm
    }
  }
  set diode_nets {}
  foreach diode [lsort -unique $diodes] {
    foreach iterm [$diode getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend diode_nets $net
      }
    }
    odb::dbInst_destroy $diode
    incr missed -1
  }
  if {[llength $diodes] > 0} {
    set diode_nets [lsort -unique $diode_nets]
    lappend broken {*}$diode_nets
    set broken [lsort -unique $broken]
    incr missed [lay_trunk_stacks $diode_nets 0]
    set ::missed_pins [concat $kept $::missed_pins]
    puts "trunk_stacks removed [llength [lsort -unique $diodes]] antenna diodes from trunk nets"
  }

  # other nets in the way of a new stack are routed again
  set ripped 0
  foreach net $broken {
    foreach stack [laid_stack_boxes $net] {
      lassign $stack layer box
      dict for {other shapes} $others {
        if {[$other getWire] eq "NULL"} {
          continue
        }
        foreach shape $shapes {
          lassign $shape other_layer other_box
          if {$other_layer eq $layer && ![boxes_apart $box [list $other_box] 240]} {
            odb::dbWire_destroy [$other getWire]
            incr ripped
            break
          }
        }
      }
    }
  }
  puts "trunk_stacks mended [llength $broken] trunk nets, [llength [lsort -unique $broken]] laid anew, $ripped other nets to route again, $missed pins without room"
  return [llength $broken]
}
