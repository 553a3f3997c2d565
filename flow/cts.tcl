source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_stage place
source $rules_dir/clock_layers.tcl
source $rules_dir/padding.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc um {value} { expr {round($value * $::dbu)} }

# CHANNELS
set east_facing {}
set west_facing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch [$inst getOrient] {
    R90  { lappend east_facing [[$inst getBBox] xMax] }
    R270 { lappend west_facing [[$inst getBBox] xMin] }
  }
}
set spine_x {}
foreach x_west [lsort -unique -integer $east_facing] {
  set x_east [tcl::mathfunc::min {*}[lmap x $west_facing {expr {$x > $x_west ? $x : [$core xMax]}}]]
  lappend spine_x [expr {($x_west + $x_east) / 2}]
}

# TRUNK CELLS
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set trunk_count 0
proc add_trunk_buffer {input_net x y} {
  set name clk_trunk_[incr ::trunk_count]
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {$x - [$::trunk_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $output
}

# SINKS BY CHANNEL
# Every clk_core sink, clock gates included, moves to the spine of the channel nearest to it,
# so that each slice and its share of the bands hang from one spine. The gates share the tap
# with the registers, so that the tree builder balances the gated branches against the rest.
set root_net [[$block findBTerm clk_core] getNet]
set tap_nets {}
foreach x $spine_x {
  set net [odb::dbNet_create $block clk_tap_[llength $tap_nets]]
  $net setSigType CLOCK
  lappend tap_nets $net
}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set best 0
  for {set i 1} {$i < [llength $spine_x]} {incr i} {
    if {abs($centre - [lindex $spine_x $i]) < abs($centre - [lindex $spine_x $best])} {
      set best $i
    }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $best]
}

# TRUNK ALONG THE SOUTH BAND
# The trunk runs east from a buffer at the corner port to a buffer at the middle of the core,
# which drives the split net. Each branch has the same number of stages, so that every spine
# sees the same insertion delay.
set trunk_y [expr {[$core yMin] + [um [expr {$band_south / 2}]]}]
set trunk_y [expr {$trunk_y - ($trunk_y - [$core yMin]) % [[[lindex [$block getRows] 0] getSite] getHeight]}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set x [expr {max([$core xMin], [$port_box xMin])}]
set split_x [expr {([$core xMin] + [$core xMax]) / 2}]
set stages [expr {max(1, round(($split_x - $x) / double([um $clock_trunk_stage_length])))}]
set net $root_net
for {set i 0} {$i <= $stages} {incr i} {
  set net [add_trunk_buffer $net [expr {$x + ($split_x - $x) * $i / $stages}] $trunk_y]
}
set split_net $net
foreach spine $spine_x tap $tap_nets {
  set net $split_net
  for {set i 1} {$i < $clock_branch_stages} {incr i} {
    set net [add_trunk_buffer $net [expr {$split_x + ($spine - $split_x) * $i / $clock_branch_stages}] $trunk_y]
  }
  set tap_inst [odb::dbInst_create $block $trunk_master clk_spine_[lsearch $tap_nets $tap]]
  [$tap_inst findITerm A] connect $net
  [$tap_inst findITerm X] connect $tap
  $tap_inst setLocation [expr {$spine - [$trunk_master getWidth] / 2}] $trunk_y
  $tap_inst setPlacementStatus PLACED
}
global_connect
detailed_placement

# GATED TREES
# The trees behind the clock gates are built first. The spine trees built next then see their
# latency and clock each gate early enough that its registers line up with the rest.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The tree's own levels get no wide-wire rule: a wide wire on Metal4 lands beside the pin it
# serves, and the jog down to it breaks the trunk layer rule.
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_tree_skew -apply_ndr none]
if {[llength $clock_leaf_buffers] > 0} {
  lappend tree_options -sink_clustering_buffer $clock_leaf_buffers -max_slew $clock_leaf_slew
}
set gated_options [lreplace $tree_options 1 3 $clock_gated_buffers -root_buf $clock_gated_root_buffer]
clock_tree_synthesis -clk_nets [concat $gated_nets [[[$block findBTerm hclk] getNet] getName]] {*}$gated_options

# SPINE TREES
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] {*}$tree_options
set ::clock_tree_built 1
read_sdc $::env(CIRE_SDC)
set_propagated_clock [all_clocks]

# TRUNK RULE
# Every net driven by a designed trunk cell, the spine taps included, and the port net keep
# double width and spacing, and the rule file holds them to the top two signal layers. Their
# pins get straight via stacks before detailed routing, so the wide wire always meets the
# pin from above.
create_ndr -name clock_trunk -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
proc assign_trunk_rule {} {
  set nets [list [$::root_net getName]]
  foreach inst [$::block getInsts] {
    if {[regexp {^clk_(trunk|spine)_} [$inst getName]]} {
      lappend nets [[[$inst findITerm X] getNet] getName]
    }
  }
  foreach name $nets {
    assign_ndr -ndr clock_trunk -net $name
  }
}
assign_trunk_rule

# SPINE REPEATERS
# A spine is a long wire into the one gate of its tree's root, and a piece of it that joins
# its driver only on Metal5 breaks the antenna rule on Metal4 beyond about 360 um into an
# sg13g2_buf_8. The antenna repair would then hang a diode on it, whose pin has no room
# for a via stack. Where the channels are long against the core, repeaters stand evenly
# up each spine and its root is a trunk buffer.
if {$clock_spine_repeaters > 0} {
  foreach tap $tap_nets {
    set loads [lsearch -all -inline -not -exact [$tap getITerms] [$tap getFirstOutput]]
    if {[llength $loads] != 1} {
      error "spine net [$tap getName] drives [llength $loads] pins, expected its tree's root"
    }
    set from [[[$tap getFirstOutput] getInst] getBBox]
    set to [[[lindex $loads 0] getInst] getBBox]
    set from_x [expr {([$from xMin] + [$from xMax]) / 2.0 / $dbu}]
    set from_y [expr {([$from yMin] + [$from yMax]) / 2.0 / $dbu}]
    set to_x [expr {([$to xMin] + [$to xMax]) / 2.0 / $dbu}]
    set to_y [expr {([$to yMin] + [$to yMax]) / 2.0 / $dbu}]
    for {set i 1} {$i <= $clock_spine_repeaters} {incr i} {
      set share [expr {double($i) / ($clock_spine_repeaters + 1)}]
      set name clk_trunk_repeater[lsearch $tap_nets $tap]_$i
      insert_buffer -buffer_cell $clock_trunk_buffer -net [$tap getName] \
        -location [list [expr {$from_x + ($to_x - $from_x) * $share}] [expr {$from_y + ($to_y - $from_y) * $share}]] \
        -buffer_name $name -net_name $name
    }
    [[lindex $loads 0] getInst] swapMaster $trunk_master
  }
  assign_trunk_rule
}

# SPINE BALANCE
# Each spine's tree has its own depth, so the spines whose sinks are clocked early get trunk
# buffers ahead of their tree until the middles of all spines' arrival ranges line up. The
# arrivals come from a global route of the whole block, with the trunk nets on their own
# layers, and each added buffer is routed before the next arrival is read.
set_net_routing -layers [join $clock_trunk_layers -] [lmap net [clock_trunk_nets] {$net getName}]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing

set sink_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  dict set sink_pins [sta::sta_to_db_pin $pin] $pin
}
proc spine_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[dict exists $::sink_pins $iterm]} {
        lappend found [dict get $::sink_pins $iterm]
      } elseif {[$iterm getIoType] eq "INPUT"} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}
proc arrival_middle {pins} {
  lassign [arrival_range $pins] early late
  expr {($early + $late) / 2}
}
set feeds {}
set extremes {}
foreach tap $tap_nets {
  set pins [spine_sinks $tap]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set order [lsort -real -indices $arrivals]
  lappend extremes [list [lindex $pins [lindex $order 0]] [lindex $pins [lindex $order end]]]
  lappend feeds [[[[$block findInst clk_spine_[llength $feeds]] findITerm X] getNet] getName]
}
set spine_delays [lrepeat [llength $tap_nets] 0]
set stage_delay 0.12
for {set round 0} {$round < $clock_balance_buffers} {incr round} {
  set middles [lmap pair $extremes {arrival_middle $pair}]
  set target [tcl::mathfunc::max {*}$middles]
  set earliest [lindex [lsort -real -indices $middles] 0]
  if {$target - [lindex $middles $earliest] < $stage_delay / 2} {
    break
  }
  set spine [[$block findInst clk_spine_$earliest] getLocation]
  set count [lindex $spine_delays $earliest]
  global_route -start_incremental
  set cell [insert_buffer -buffer_cell $clock_trunk_buffer -net [lindex $feeds $earliest] \
    -location [list [expr {[lindex $spine 0] / double($dbu)}] [expr {[lindex $spine 1] / double($dbu) + 4 * ($count + 1)}]] \
    -buffer_name clk_trunk_spine${earliest}_$count -net_name clk_trunk_spine${earliest}_$count]
  lset feeds $earliest [[[[sta::sta_to_db_inst $cell] findITerm X] getNet] getName]
  lset spine_delays $earliest [expr {$count + 1}]
  assign_trunk_rule
  global_route -end_incremental
  estimate_parasitics -global_routing
  set after [arrival_middle [lindex $extremes $earliest]]
  set stage_delay [expr {max(0.05, $after - [lindex $middles $earliest])}]
}
foreach pair $extremes count $spine_delays tap $tap_nets {
  lassign [arrival_range $pair] early late
  puts [format "%s: %d balance buffers, sinks %.3f to %.3f ns" [$tap getName] $count $early $late]
}

# DESIGNED STAGES
# The trunk cells are held from here on. Their late arrivals at the slow corner on the global
# routes go to the log.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[regexp {^clk_(trunk|spine)_} [$inst getName]]} {
    set_dont_touch [$inst getName]
    lassign [$inst getLocation] cell_x cell_y
    puts [format "%s at (%.0f, %.0f) um: output %.3f ns" [$inst getName] [expr {$cell_x / double($dbu)}] \
      [expr {$cell_y / double($dbu)}] [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
  }
}
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement

# TRUNK CELLS OFF THE STITCHES
source $flow_dir/trunk_stacks.tcl
set moved [clear_trunk_cells [clock_trunk_nets] [[[lindex [$block getRows] 0] getSite] getWidth] 12]
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_stage cts
