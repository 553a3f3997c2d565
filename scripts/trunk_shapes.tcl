set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/trunk_stacks.tcl

read_db $::env(CIRE_DB)
read_sdc $::env(CIRE_SDC)
source $rules_dir/clock_layers.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set lowest_trunk [[$tech findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]

# NET CLASSES
# Each trunk net is named after the cell that drives it.
proc net_class {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      return "gated branch root"
    }
    if {[string match clk_trunk_spine* $name]} {
      return "balance buffer"
    }
    if {[regexp {^clk_trunk_([0-9]+)$} $name -> index]} {
      return [expr {$index <= $::corner_stages ? "corner trunk" : "split branch"}]
    }
    if {[string match clk_spine_* $name]} {
      return "spine tap"
    }
    return [expr {[dict exists $::gated $net] ? "gated tree level" : "tree level"}]
  }
  return "port net"
}

# The corner trunk ends at the buffer whose output feeds several trunk buffers.
set corner_stages 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_trunk_([0-9]+)$} [$inst getName] -> index]} {
    set fanout [llength [lsearch -all -glob [lmap iterm [[[$inst findITerm X] getNet] getITerms] {[$iterm getInst] getName}] clk_*]]
    if {$fanout > 1 && ($corner_stages == 0 || $index < $corner_stages)} {
      set corner_stages $index
    }
  }
}

# TRUNK NETS
set leaf_pins {}
foreach pin [all_registers -clock_pins] {
  dict set leaf_pins [sta::sta_to_db_pin $pin] 1
}
set gated {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [list [[$block findBTerm [get_full_name $source]] getNet] 0]
  }
}
set trunk {}
set seen {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net behind_gate
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  if {$behind_gate} {
    dict set gated $net 1
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $leaf_pins $iterm] || [[$inst getMaster] isBlock]} {
      set leaf 1
      continue
    }
    set gate [expr {$behind_gate || [[$inst getMaster] getName] eq $clock_gate_cell}]
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $gate]
      }
    }
  }
  if {!$leaf} {
    lappend trunk $net
  }
}

# SEGMENTS BELOW THE TRUNK LAYERS
# A path segment below the trunk layers is a wire. Its cause is read from what its two ends
# touch: a via down to a cell pin at one end and a via up at the other is a pin offset, a
# short segment between two vias away from the pin is a via step, and anything longer is a
# detour.
proc vias_at {vias x y} {
  set found {}
  foreach via $vias {
    lassign $via name vx vy
    if {$vx == $x && $vy == $y} {
      lappend found $name
    }
  }
  return $found
}

set counts {}
set report [open $::env(CIRE_REPORT) w]
puts $report "net\tclass\tlayer\tlength_um\tx_um\ty_um\tcause\tdriver_or_load"
foreach net $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set class [net_class $net]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set pin_points {}
  set previous {}
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set previous {}
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous] == 2 && $point ne $previous && [$layer getRoutingLevel] < $::lowest_trunk} {
          lappend segments [list [$layer getName] $previous $point]
        }
        set previous $point
      } \
      $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [[$decoder getVia] getTechVia]}]
        if {[llength $previous] == 2} {
          lappend vias [list [[$via getBottomLayer] getName] {*}$previous]
        }
        set layer [$decoder getLayer]
      } \
      $odb::dbWireDecoder_ITERM {
        if {[llength $previous] == 2} {
          lappend pin_points [list {*}$previous [[[$decoder getITerm] getInst] getName]]
        }
      }
  }
  foreach segment $segments {
    lassign $segment layer start end
    lassign $start x1 y1
    lassign $end x2 y2
    set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
    set ends [list [vias_at $vias $x1 $y1] [vias_at $vias $x2 $y2]]
    set at_pin ""
    foreach point $pin_points {
      lassign $point px py inst
      if {($px == $x1 && $py == $y1) || ($px == $x2 && $py == $y2)} {
        set at_pin $inst
      }
    }
    if {$at_pin eq "" && ("Metal1" in [lindex $ends 0] || "Metal1" in [lindex $ends 1])} {
      set at_pin "via1"
      foreach iterm [$net getITerms] {
        foreach box [pin_boxes $iterm Metal1] {
          lassign $box px1 py1 px2 py2
          foreach point [list $start $end] {
            lassign $point px py
            if {$px >= $px1 && $px <= $px2 && $py >= $py1 && $py <= $py2} {
              set at_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getOrient]"
            }
          }
        }
      }
    }
    if {$length <= 0.5 && $at_pin ne ""} {
      set cause "pin offset"
    } elseif {$length <= 0.5} {
      set cause "via step"
    } elseif {$at_pin ne ""} {
      set cause "pin detour"
    } else {
      set cause "detour"
    }
    dict incr counts "$class|$layer|$cause"
    puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s" [$net getName] $class $layer $length \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $cause $at_pin]
  }
}
close $report

set total 0
foreach key [lsort [dict keys $counts]] {
  lassign [split $key |] class layer cause
  puts [format "trunk_shapes %-18s %-7s %-11s %5d" $class $layer $cause [dict get $counts $key]]
  incr total [dict get $counts $key]
}
puts "trunk_shapes total $total in [llength $trunk] trunk nets"
