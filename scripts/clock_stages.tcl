set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl

# DATABASE AND PARASITICS
set database $::env(CIRE_DB)
set parasitics [file rootname $database].spef
if {[info exists ::env(CIRE_SPEF)]} {
  set parasitics $::env(CIRE_SPEF)
}
if {![file exists $database] || ![file exists $parasitics]} {
  puts "clock_stages: needs a routed database and its parasitics ($database, $parasitics)"
  exit 1
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(CIRE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $parasitics
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "clock_stages database $database"
puts "clock_stages parasitics $parasitics"

proc fail {message} {
  puts "clock_stages: $message"
  exit 1
}

# ARRIVALS
# Early and late arrival of the rising clock edge at the slow corner, derates included. The
# pin properties give the extremes over both corners, so the slow scene is asked directly.
proc arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc late {pin} {
  lindex [arrival $pin] 1
}

proc range_of {values} {
  if {[llength $values] == 0} {
    return {- -}
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc location {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# NETWORK
proc load_pins {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

proc output_net {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $pins] != 1} {
    fail "[get_full_name $cell] has [llength $pins] outputs on the clock network"
  }
  get_nets -of_objects [lindex $pins 0]
}

proc output_pin {cell} {
  lindex [get_pins -of_objects $cell -filter "direction == output"] 0
}

# The cells that pass the clock on from a net, and the loads that end it there
proc split_loads {net} {
  set cells {}
  set sinks {}
  set others {}
  foreach pin [load_pins $net] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $::sink_pins [get_full_name $pin]]} {
      lappend sinks $pin
    } elseif {[llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] > 0} {
      lappend cells $cell
    } else {
      lappend others $cell
    }
  }
  list $cells $sinks $others
}

# Routed length by layer of a set of nets, and their wire rules
proc wiring {nets} {
  set lengths {}
  set rules {}
  foreach net $nets {
    set db_net [sta::sta_to_db_net $net]
    set rule [$db_net getNonDefaultRule]
    dict set rules [expr {$rule eq "NULL" ? "default" : [$rule getName]}] 1
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      fail "clock net [get_full_name $net] has no routing"
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      dict incr lengths [[$shape getTechLayer] getName] [expr {abs($dx - $dy)}]
    }
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.0f" $layer [expr {[dict get $lengths $layer] / double($::dbu)}]]
  }
  list [join $text ", "] [join [lsort [dict keys $rules]] ","]
}

proc masters {cells} {
  set names {}
  foreach cell $cells {
    dict incr names [get_property $cell ref_name]
  }
  join [lmap name [lsort [dict keys $names]] {format "%s x%d" $name [dict get $names $name]}] ", "
}

proc nets_of {cells} {
  lmap cell $cells {output_net $cell}
}

# Delay of a cell and the wire into it, from the output of the cell before it
proc step {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![dict exists $::clock_nets [get_full_name $net]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set start [expr {[llength $driver] == 1 ? [late [lindex $driver 0]] : [late $pin]}]
    return [expr {[late [output_pin $cell]] - $start}]
  }
  fail "no clock input found on [get_full_name $cell]"
}

proc stage_line {clock stage cells nets} {
  if {[llength $cells] == 0} {
    puts [format "clock_stages %s stage %-11s count    0" $clock $stage]
    return
  }
  lassign [range_of [lmap cell $cells {late [output_pin $cell]}]] low high
  lassign [range_of [lmap cell $cells {step $cell}]] short long
  lassign [wiring $nets] layers rules
  puts [format "clock_stages %s stage %-11s count %4d  late %.4f .. %.4f ns  step %.4f .. %.4f ns  cells %s  wire %s  rule %s" \
    $clock $stage [llength $cells] $low $high $short $long [masters $cells] $layers $rules]
}

proc sink_line {clock label pins} {
  if {[llength $pins] == 0} {
    puts [format "clock_stages %s sinks %-14s count 0" $clock $label]
    return
  }
  set early {}
  set late {}
  foreach pin $pins {
    lassign [arrival $pin] first last
    lappend early $first
    lappend late $last
  }
  lassign [range_of $late] low high
  puts [format "clock_stages %s sinks %-14s count %5d  late %.4f .. %.4f ns  spread %.4f ns  early from %.4f ns" \
    $clock $label [llength $pins] $low $high [expr {$high - $low}] [tcl::mathfunc::min {*}$early]]
}

# The path from the clock port to a sink, one cell a line, with its stage
proc path_lines {clock label pin} {
  set cells {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      break
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    set cells [linsert $cells 0 $cell]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set clock_input {}
    foreach candidate $input {
      set candidate_net [get_nets -quiet -of_objects $candidate]
      if {$candidate_net ne "" && [dict exists $::clock_nets [get_full_name $candidate_net]]} {
        set clock_input $candidate_net
      }
    }
    if {$clock_input eq ""} {
      fail "lost the clock path above [get_full_name $cell]"
    }
    set net $clock_input
  }
  lassign [location [get_cells -of_objects $pin]] x y
  puts [format "clock_stages %s path %s to %s at (%.0f, %.0f) um" $clock $label [get_full_name $pin] $x $y]
  set port_pin [lindex [get_pins -of_objects [lindex $cells 0] -filter "direction == input"] 0]
  set previous [late $port_pin]
  puts [format "clock_stages %s path %-20s %-16s %8s %8s  %.4f" $clock port [get_full_name [get_ports $clock]] "" "" $previous]
  foreach cell $cells {
    set time [late [output_pin $cell]]
    lassign [location $cell] x y
    puts [format "clock_stages %s path %-20s %-16s %8.0f %8.0f  %.4f  +%.4f  %s" $clock \
      [dict get $::stage_of [get_full_name $cell]] [get_property $cell ref_name] $x $y $time [expr {$time - $previous}] [get_full_name $cell]]
    set previous $time
  }
  set time [late $pin]
  puts [format "clock_stages %s path %-20s %-16s %8s %8s  %.4f  +%.4f" $clock sink [get_property [get_cells -of_objects $pin] ref_name] "" "" $time [expr {$time - $previous}]]
}

# SINKS
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
set stage_of {}
set clock_nets {}
set gate_count 0
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    incr gate_count
  }
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$gate_count == 0} {
  fail "the design has no $clock_gate_cell clock gate"
}

# Walks the tree below a net and sorts its cells and sinks
proc walk_tree {root_net spine} {
  set queue [list [list $root_net 0 0 "" 1]]
  set result [dict create sinks {} gated_sinks {} macro_sinks {} buffers {} gated_buffers {} gates {} \
    gate_sinks {} roots {} leaf_drivers {} others 0 depths {} shapes {}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth below gate at_root
    set gated [expr {$gate ne ""}]
    dict set ::clock_nets [get_full_name $net] 1
    lassign [split_loads $net] cells sinks others
    dict incr result others [llength $others]
    if {[llength $sinks] > 0} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 1} {
        dict set result leaf_drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    foreach pin $sinks {
      set cell [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict lappend result macro_sinks $pin
      } elseif {$gated} {
        dict lappend result gated_sinks $pin
        dict set result gate_sinks $gate [expr {[dict get $result gate_sinks $gate] + 1}]
      } else {
        dict lappend result sinks $pin
      }
      dict lappend result depths $depth
      set shape [expr {$gated ? [list [expr {$depth - $below - 1}] 1 $below] : [list $depth 0 0]}]
      dict set result shapes $shape [concat [expr {[dict exists $result shapes $shape] ? [dict get $result shapes $shape] : {}}] [list $pin]]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[get_property $cell ref_name] eq $::clock_gate_cell} {
        if {$gated} {
          fail "clock gate $name lies behind another gate"
        }
        dict set ::stage_of $name gate
        dict lappend result gates $cell
        dict set result gate_sinks $name 0
        lappend queue [list [output_net $cell] [expr {$depth + 1}] 0 $name 1]
      } else {
        dict set ::stage_of $name [expr {$gated ? "gated tree" : "$spine tree"}]
        dict lappend result [expr {$gated ? "gated_buffers" : "buffers"}] $cell
        if {$at_root} {
          dict set result roots $name 1
        }
        lappend queue [list [output_net $cell] [expr {$depth + 1}] [expr {$gated ? $below + 1 : 0}] $gate 0]
      }
    }
  }
  dict for {name count} [dict get $result gate_sinks] {
    if {$count == 0} {
      fail "clock gate $name clocks no register"
    }
  }
  return $result
}

# CLK_CORE TRUNK
# From the port, single-load buffers up to the net that fans out to the branches
set clock clk_core
set port [get_ports -quiet $clock]
if {$port eq ""} {
  fail "no $clock port"
}
set net [get_nets -of_objects $port]
set port_net $net
set trunk {}
set trunk_nets {}
while {1} {
  dict set clock_nets [get_full_name $net] 1
  lassign [split_loads $net] cells sinks
  if {[llength $sinks] > 0} {
    fail "trunk net [get_full_name $net] drives register or macro clock pins"
  }
  if {[llength $cells] != 1} {
    break
  }
  set cell [lindex $cells 0]
  if {![regexp {^clk_trunk_[0-9]+$} [get_full_name $cell]]} {
    fail "[get_full_name $cell] on the trunk is not a trunk buffer"
  }
  dict set stage_of [get_full_name $cell] trunk
  lappend trunk $cell
  set net [output_net $cell]
  lappend trunk_nets $net
}
if {[llength $trunk] == 0} {
  fail "no trunk buffer behind the $clock port"
}
set split_net $net
set branch_cells [lindex [split_loads $split_net] 0]
if {[llength $branch_cells] < 2} {
  fail "the trunk ends at [get_full_name $split_net] without a split"
}

# BRANCHES, SPINE TAPS AND BALANCE BUFFERS
set branches {}
set spine_taps {}
set balance {}
set feeds {}
set branch_nets {}
set tap_nets {}
set balance_nets {}
foreach cell $branch_cells {
  set tap ""
  while {$tap eq ""} {
    set name [get_full_name $cell]
    if {[regexp {^clk_spine_([0-9]+)$} $name -> index]} {
      set tap $cell
      break
    }
    if {![regexp {^clk_trunk_[0-9]+$} $name]} {
      fail "$name between the split and a spine tap is not a trunk buffer"
    }
    dict set stage_of $name branch
    lappend branches $cell
    set net [output_net $cell]
    lappend branch_nets $net
    dict set clock_nets [get_full_name $net] 1
    set next [lindex [split_loads $net] 0]
    if {[llength $next] != 1 || [llength [lindex [split_loads $net] 1]] > 0} {
      fail "branch net [get_full_name $net] fans out before its spine tap"
    }
    set cell [lindex $next 0]
  }
  dict set stage_of [get_full_name $tap] "spine tap"
  lappend spine_taps $tap
  set net [output_net $tap]
  lappend tap_nets $net
  set count 0
  while {1} {
    dict set clock_nets [get_full_name $net] 1
    set next [lindex [split_loads $net] 0]
    if {[llength $next] != 1 || ![regexp {^clk_trunk_spine([0-9]+)_} [get_full_name [lindex $next 0]] -> owner]} {
      break
    }
    if {$owner != $index} {
      fail "balance buffer [get_full_name [lindex $next 0]] of spine $owner sits on spine $index"
    }
    dict set stage_of [get_full_name [lindex $next 0]] balance
    lappend balance [lindex $next 0]
    set net [output_net [lindex $next 0]]
    lappend balance_nets $net
    incr count
  }
  dict set feeds $index [list $net $count $tap]
}
if {[llength $spine_taps] != [llength $branch_cells]} {
  fail "[llength $branch_cells] branches reach [llength $spine_taps] spine taps"
}
lassign [location [lindex $trunk 0]] x y
puts [format "clock_stages %s entry %s, first trunk buffer at (%.0f, %.0f) um, split net %s" $clock \
  [get_full_name $port] $x $y [get_full_name $split_net]]
lassign [wiring [list $port_net]] layers rules
set time [late [lindex [get_pins -of_objects [lindex $trunk 0] -filter "direction == input"] 0]]
puts [format "clock_stages %s stage %-11s count    1  late %.4f .. %.4f ns  wire %s  rule %s" $clock port \
  $time $time $layers $rules]
stage_line $clock trunk $trunk $trunk_nets
stage_line $clock branch $branches $branch_nets
stage_line $clock spine_tap $spine_taps $tap_nets
stage_line $clock balance $balance $balance_nets

# SPINE TREES, GATES AND GATED TREES
set all_sinks {}
set all_gated {}
set all_macros {}
set all_gates {}
set all_buffers {}
set all_gated_buffers {}
set leaf_drivers {}
set roots {}
set other_loads 0
foreach index [lsort -integer [dict keys $feeds]] {
  lassign [dict get $feeds $index] feed count tap
  set tree [walk_tree $feed "spine $index"]
  set spine_pins [concat [dict get $tree sinks] [dict get $tree gated_sinks] [dict get $tree macro_sinks]]
  if {[llength $spine_pins] == 0} {
    fail "spine $index reaches no sink"
  }
  lassign [range_of [dict get $tree depths]] shallow deep
  lassign [location $tap] x y
  set feed_driver [lindex [get_pins -of_objects $feed -filter "direction == output"] 0]
  puts [format "clock_stages %s spine %d tap at (%.0f, %.0f) um  balance buffers %d  feed late %.4f ns  tree buffers %d  gates %d  levels to sinks %d to %d" \
    $clock $index $x $y $count [late $feed_driver] [llength [dict get $tree buffers]] \
    [llength [dict get $tree gates]] $shallow $deep]
  sink_line $clock "spine_$index" $spine_pins
  dict for {shape pins} [dict get $tree shapes] {
    lassign $shape above gated below
    lassign [range_of [lmap pin $pins {late $pin}]] low high
    puts [format "clock_stages %s shape spine %d balance %d tree %2d gate %d gated %d  sinks %5d  late %.4f .. %.4f ns" \
      $clock $index $count $above $gated $below [llength $pins] $low $high]
  }
  lappend all_sinks {*}[dict get $tree sinks]
  lappend all_gated {*}[dict get $tree gated_sinks]
  lappend all_macros {*}[dict get $tree macro_sinks]
  lappend all_gates {*}[dict get $tree gates]
  lappend all_buffers {*}[dict get $tree buffers]
  lappend all_gated_buffers {*}[dict get $tree gated_buffers]
  set leaf_drivers [dict merge $leaf_drivers [dict get $tree leaf_drivers]]
  set roots [dict merge $roots [dict get $tree roots]]
  incr other_loads [dict get $tree others]
}
if {[llength $all_gates] != $gate_count} {
  fail "[llength $all_gates] of $gate_count clock gates hang below the spine taps"
}

# A tree's first buffer is its root, buffers that drive sinks form the leaf level, and the
# others the inner levels
proc tree_level {cell roots leaf_drivers} {
  set name [get_full_name $cell]
  if {[dict exists $roots $name]} {
    return root
  }
  expr {[dict exists $leaf_drivers $name] ? "leaf" : "inner"}
}
foreach group {tree_root tree_inner tree_leaf gated_root gated_inner gated_leaf} {
  set $group {}
}
foreach cell $all_buffers {
  lappend tree_[tree_level $cell $roots $leaf_drivers] $cell
}
foreach cell $all_gated_buffers {
  lappend gated_[tree_level $cell $roots $leaf_drivers] $cell
}
stage_line $clock tree_root $tree_root [nets_of $tree_root]
stage_line $clock tree_inner $tree_inner [nets_of $tree_inner]
stage_line $clock tree_leaf $tree_leaf [nets_of $tree_leaf]
set gate_clock_pins [lmap cell $all_gates {get_pins -of_objects $cell -filter "name == CLK"}]
lassign [range_of [lmap pin $gate_clock_pins {late $pin}]] low high
puts [format "clock_stages %s gate_clock_pins count %d  late %s .. %s ns" $clock [llength $gate_clock_pins] $low $high]
stage_line $clock gate $all_gates [nets_of $all_gates]
stage_line $clock gated_root $gated_root [nets_of $gated_root]
stage_line $clock gated_inner $gated_inner [nets_of $gated_inner]
stage_line $clock gated_leaf $gated_leaf [nets_of $gated_leaf]
puts "clock_stages $clock other loads on the tree $other_loads"

# COVERAGE
set reached [llength [concat $all_sinks $all_gated $all_macros]]
set expected [llength [all_registers -clock_pins -clock [get_clocks $clock]]]
if {$reached != $expected} {
  fail "the stages reach $reached of the $expected $clock clock pins"
}
if {[llength $all_macros] != $macro_count} {
  fail "the stages reach [llength $all_macros] of $macro_count macro clock pins"
}

# SINKS AND EXTREMES
sink_line $clock ungated_flops $all_sinks
sink_line $clock gated_flops $all_gated
sink_line $clock sram $all_macros
sink_line $clock all [concat $all_sinks $all_gated $all_macros]
set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
set entry_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set entry_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
proc extremes {pins} {
  set latest {}
  set farthest {}
  foreach pin $pins {
    set time [late $pin]
    lassign [location [get_cells -of_objects $pin]] x y
    set distance [expr {abs($x - $::entry_x) + abs($y - $::entry_y)}]
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time $pin]
    }
    if {$farthest eq "" || $distance > [lindex $farthest 0]} {
      set farthest [list $distance $pin]
    }
  }
  list [lindex $latest 1] [lindex $farthest 1]
}
lassign [extremes $all_macros] latest_macro farthest_macro
lassign [extremes [concat $all_sinks $all_gated]] latest_flop farthest_flop
path_lines $clock "latest SRAM clock pin" $latest_macro
path_lines $clock "farthest SRAM clock pin" $farthest_macro
path_lines $clock "latest flop" $latest_flop
path_lines $clock "farthest flop" $farthest_flop
set earliest {}
foreach pin [concat $all_sinks $all_gated $all_macros] {
  set time [late $pin]
  if {$earliest eq "" || $time < [lindex $earliest 0]} {
    set earliest [list $time $pin]
  }
}
path_lines $clock "earliest sink" [lindex $earliest 1]

# HCLK
set clock hclk
set port [get_ports -quiet $clock]
if {$port eq ""} {
  fail "no $clock port"
}
set tree [walk_tree [get_nets -of_objects $port] hclk]
set host_pins [concat [dict get $tree sinks] [dict get $tree gated_sinks] [dict get $tree macro_sinks]]
set expected [llength [all_registers -clock_pins -clock [get_clocks $clock]]]
if {[llength $host_pins] != $expected || [llength [dict get $tree buffers]] == 0} {
  fail "the $clock tree reaches [llength $host_pins] of $expected clock pins through [llength [dict get $tree buffers]] buffers"
}
lassign [range_of [dict get $tree depths]] shallow deep
puts [format "clock_stages %s tree buffers %d  levels to sinks %d to %d" $clock [llength [dict get $tree buffers]] $shallow $deep]
foreach group {tree_root tree_inner tree_leaf} {
  set $group {}
}
foreach cell [dict get $tree buffers] {
  lappend tree_[tree_level $cell [dict get $tree roots] [dict get $tree leaf_drivers]] $cell
}
stage_line $clock tree_root $tree_root [nets_of $tree_root]
stage_line $clock tree_inner $tree_inner [nets_of $tree_inner]
stage_line $clock tree_leaf $tree_leaf [nets_of $tree_leaf]
sink_line $clock all $host_pins
