set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source $rules_dir/reserved_tracks.tcl

set database $::env(CIRE_DB)
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
read_sdc $::env(CIRE_SDC)
set block [ord::get_db_block]
source $rules_dir/padding.tcl
source $rules_dir/clock_layers.tcl
set tech  [[ord::get_db] getTech]

# RESERVED TRACKS
proc wire_segments {wire} {
  set segments {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend segments [list [$shape getTechLayer] [$shape yMin] [$shape yMax]]
    }
  }
  return $segments
}

set reserved [$tech findLayer $reserved_layer]
proc on_reserved {y_low y_high} {
  set first [expr {int(ceil(($y_low - $::reserved_offset - $::reserved_width / 2) / double($::reserved_pitch)))}]
  set y [expr {$::reserved_offset + $first * $::reserved_pitch}]
  expr {$y - $::reserved_width / 2 < $y_high && $y + $::reserved_width / 2 > $y_low}
}

set reserved_hits 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$reserved in [list [$via getTopLayer] [$via getBottomLayer]] && [on_reserved [$box yMin] [$box yMax]]} {
          incr reserved_hits
        }
      } elseif {[$box getTechLayer] eq $reserved && [on_reserved [$box yMin] [$box yMax]]} {
        incr reserved_hits
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach segment [wire_segments $wire] {
      lassign $segment layer low high
      if {$layer eq $reserved && [on_reserved $low $high]} {
        incr reserved_hits
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $reserved && [on_reserved [$box yMin] [$box yMax]]} {
        incr reserved_hits
      }
    }
  }
}
puts "reserved_track_shapes $reserved_hits"

# CLOCK TRUNKS
# Clock nets are traced from the clock sources through buffers, inverters and gates. A net
# that reaches no clock pin of a register or macro is a trunk net.
set leaf_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set leaf_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}
set lowest_trunk [[$tech findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [[$block findBTerm [get_full_name $source]] getNet]
  }
}
# A metal patch that the router adds to a via's enclosure for minimum area is part of the
# via stack. Every other shape below the trunk layers is a wire and counts.
proc wire_shapes {wire} {
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend found [list [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $found
}

proc via_landings {wire} {
  set vias {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict lappend vias [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set landings {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT && [llength $point] == 2} {
      lassign $point x y
      lassign [$decoder getRect] x1 y1 x2 y2
      set layer [[$decoder getLayer] getName]
      set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      foreach via [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : {}}] {
        lassign $via vx1 vy1 vx2 vy2
        if {$vx1 < [lindex $box 2] && $vx2 > [lindex $box 0] && $vy1 < [lindex $box 3] && $vy2 > [lindex $box 1]} {
          dict set landings "$layer $box" 1
          break
        }
      }
    }
  }
  return $landings
}

set seen {}
set trunk_nets 0
set trunk_segments 0
set trunk_landings 0
set unrouted 0
set mixed_nets 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  set passes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $leaf_pins $pin_name] || [[$inst getMaster] isBlock]} {
      set leaf 1
      continue
    }
    # clock buffers, inverters and gates pass the clock on
    incr passes
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  # A net that clocks registers and also feeds the tree below it would escape the trunk
  # rule as a leaf net, so such nets are counted and fail the check.
  if {$leaf && $passes > 0} {
    incr mixed_nets
  }
  if {$leaf} {
    continue
  }
  incr trunk_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set landings [via_landings $wire]
  foreach segment [wire_shapes $wire] {
    lassign $segment layer box
    if {[$layer getRoutingLevel] >= $lowest_trunk} {
      continue
    }
    if {[dict exists $landings "[$layer getName] $box"]} {
      incr trunk_landings
    } else {
      incr trunk_segments
    }
  }
}
puts "clock_trunk_nets $trunk_nets"
puts "clock_trunk_landings_below_[lindex $clock_trunk_layers 0] $trunk_landings"
puts "clock_trunk_segments_below_[lindex $clock_trunk_layers 0] $trunk_segments"
puts "clock_mixed_nets $mixed_nets"

# PADDING
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded {}
foreach master $padded_masters {
  dict set padded $master 1
}
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]]]
}
set unpadded 0
dict for {y cells} $rows {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {$previous ne ""} {
      lassign $previous x_low x_high padded_left
      lassign $cell next_low next_high padded_right
      if {($padded_left || $padded_right) && $next_low - $x_high < $site_width} {
        incr unpadded
      }
    }
    set previous $cell
  }
}
puts "unpadded_cells $unpadded"

if {$trunk_nets == 0} {
  puts "compliance: no clock trunk net found, so the trunk rule cannot be measured"
  exit 1
}
if {$unrouted > 0} {
  puts "compliance: $unrouted of $trunk_nets clock trunk nets have no routing, so the trunk rule cannot be measured"
  exit 1
}
if {$mixed_nets > 0} {
  puts "compliance: $mixed_nets clock nets clock registers and also feed buffers or gates"
  exit 1
}
if {$reserved_hits + $trunk_segments + $unpadded > 0} {
  exit 1
}
