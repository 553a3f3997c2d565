source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_stage route
set_propagated_clock [all_clocks]

# The clock check measures the spread on the hand-off extraction, whose slow corner has 12%
# more capacitance than the router's own nominal extraction, and there the sinks lay
# 0.04 ns further apart. The balance therefore reads the route's wires extracted the same
# way, one file a corner.
read_spef -corner slow $build_dir/route_slow.spef
read_spef -corner fast $build_dir/route_fast.spef
source $rules_dir/clock_layers.tcl
source $rules_dir/padding.tcl
set_dont_use $dont_use_cells
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set trunk_names [lmap net [clock_trunk_nets] {$net getName}]
set route_options [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -first_nets $trunk_names]
remove_fillers

# EDIT
# A functional change comes as a script of netlist edits. The routed cells stay where they
# are, and only the cells that it adds or resizes move.
if {[info exists ::env(CIRE_ECO)] && $::env(CIRE_ECO) ne ""} {
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing $inst
    }
  }
  global_route -start_incremental
  source $::env(CIRE_ECO)
  foreach inst $standing {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $standing {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_options
  extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
}

# GATE BALANCE
# The tree is balanced on estimates, and the routed clock nets shift the gated branches
# against the rest. On the extracted wires, a gate whose registers all come early gets a
# buffer ahead of its clock pin, and one whose registers all come late moves one level up
# its tree where that level has room for one more load. Only a gate whose whole range fits
# the window after the step is touched.
set sink_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  dict set sink_pins [sta::sta_to_db_pin $pin] $pin
}
proc gated_sinks {net} {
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
set all_arrivals [lsort -real [lmap pin [dict values $sink_pins] {get_property $pin arrival_max_rise}]]
set middle [lindex $all_arrivals [expr {[llength $all_arrivals] / 2}]]
set late_bound [expr {$middle + $clock_gate_window / 2}]
set early_bound [expr {$middle - $clock_gate_window / 2}]
set advanced {}
set advanced_from {}
set delayed {}
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set arrivals [lmap pin [gated_sinks [[$inst findITerm GCLK] getNet]] {get_property $pin arrival_max_rise}]
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  set driver [$clock_net getFirstOutput]
  if {$late > $late_bound && $driver ne "NULL" &&
      [[[$driver getInst] getMaster] getName] in [concat $clock_buffers $clock_gated_buffers $clock_leaf_buffers] &&
      ![regexp {^clk_(trunk|spine)_} [[$driver getInst] getName]]} {
    # A move up the tree gains the delay from the driver's input to this clock pin, which
    # is read from the timer rather than taken as one level.
    set gain [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] -
                    [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]}]
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$early - $gain < $early_bound || [llength [$parent getITerms]] > $clock_cluster_size} {
      continue
    }
    lappend touched $clock_net $parent
    $clock_pin disconnect
    $clock_pin connect $parent
    lappend advanced $inst
    dict set advanced_from $inst $clock_net
  } elseif {$early < $early_bound && $late + $clock_level_delay <= $late_bound} {
    lappend delayed [list $inst $clock_net]
  }
}
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}
global_route -start_incremental
foreach pair $delayed {
  lassign $pair inst clock_net
  lassign [$inst getLocation] gate_x gate_y
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [list [$inst getName]/CLK] \
    -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
    -buffer_name clk_gate_delay -net_name clk_gate_delay]
  lappend touched $clock_net [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
}
foreach inst $standing {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $standing {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set trunk_names [lmap net [clock_trunk_nets] {$net getName}]
set_net_routing -layers [join $clock_trunk_layers -] $trunk_names
set route_options [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -first_nets $trunk_names]
global_route -end_incremental
detailed_route {*}$route_options

# A gate moved up its tree has a trunk net on both clock pins. Where the two via stacks do
# not fit beside each other, the gate goes back to its own net, whose registers keep that a
# leaf net. This is checked once before the timing repair and again after it.
proc return_crowded_gates {} {
  set returned 0
  foreach iterm $::missed_pins {
    set inst [$iterm getInst]
    if {![dict exists $::advanced_from $inst]} {
      continue
    }
    set own [dict get $::advanced_from $inst]
    set parent [[$inst findITerm CLK] getNet]
    if {$parent eq $own} {
      continue
    }
    foreach net [list $parent $own] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $own
    incr returned
  }
  puts "gate balance: $returned gates back on their own nets for want of room"
  return $returned
}
source $flow_dir/trunk_stacks.tcl
if {[mend_trunk_stacks [clock_trunk_nets]] > 0} {
  if {[return_crowded_gates] > 0} {
    mend_trunk_stacks [clock_trunk_nets]
  }
  detailed_route {*}$route_options
}
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
set after [lmap pin [dict values $sink_pins] {get_property $pin arrival_max_rise}]
puts [format "gate balance: %d gates moved up, %d delayed; sinks %.3f to %.3f ns, now %.3f to %.3f ns" \
  [llength $advanced] [llength $delayed] [lindex $all_arrivals 0] [lindex $all_arrivals end] \
  [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]

# TIMING
# Setup and hold are repaired on extracted wires at both corners, and each round is routed,
# extracted and kept only if it gains.
if {$signal_max_slew ne ""} {
  set_max_transition $signal_max_slew [current_design]
}
repair_routed_timing -rounds 3 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/IHP_rcx_patterns.rules] \
  -route_args [concat $route_options [list -output_drc $build_dir/eco_drc.rpt]]

# ANTENNAS
# Sign-off's antenna check found a net at a ratio of 236 that the router's own check passed,
# after the timing rounds had rerouted it. The ECO therefore repairs to a 20% margin below
# the rule and routes the repairs.
repair_antennas $antenna_cell -ratio_margin 20
detailed_route {*}$route_options -output_drc $build_dir/eco_drc.rpt

# TRUNK STACKS
# The router can move a new stack aside again for another net, so the stacks are mended
# and routed for up to three rounds. Antenna violations there are cured with metal bridges,
# since a diode's pin has no room for a stack.
for {set round 1} {1} {incr round} {
  set broken [lmap net [trunk_nets_with_wire_below [clock_trunk_nets] Metal4] {$net getName}]
  if {[llength $broken] == 0} {
    break
  }
  puts "trunk stacks, round $round: [join [lrange $broken 0 9] {, }]"
  if {$round > 3} {
    error "trunk stacks still moved aside after three rounds: [join $broken {, }]"
  }
  mend_trunk_stacks [clock_trunk_nets]
  if {[return_crowded_gates] > 0} {
    mend_trunk_stacks [clock_trunk_nets]
  }
  detailed_route {*}$route_options -bridge_antennas -output_drc $build_dir/eco_drc.rpt
}

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas

if {$spare_output_keepout} {
  source $flow_dir/spares.tcl
  open_spare_outputs
}
write_stage eco
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build_dir/eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
