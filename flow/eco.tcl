source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_stage route
set_propagated_clock [all_clocks]
read_spef $build_dir/route.spef
source $rules_dir/clock_layers.tcl
source $rules_dir/padding.tcl
set_dont_use $dont_use_cells
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
set block [ord::get_db_block]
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

# TIMING
# Setup and hold are repaired on extracted wires at both corners, and each round is routed,
# extracted and kept only if it gains.
repair_routed_timing -rounds 3 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/IHP_rcx_patterns.rules] \
  -route_args [concat $route_options [list -output_drc $build_dir/eco_drc.rpt]]

# ANTENNAS
# Sign-off's antenna check found a net at a ratio of 236 that the router's own check passed,
# after the timing rounds had rerouted it. The ECO therefore repairs to a 20% margin below
# the rule and routes the repairs.
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_route {*}$route_options -output_drc $build_dir/eco_drc.rpt

# TRUNK STACKS
source $flow_dir/trunk_stacks.tcl
if {[mend_trunk_stacks [clock_trunk_nets]] > 0} {
  detailed_route {*}$route_options -output_drc $build_dir/eco_drc.rpt
  if {[llength [trunk_nets_with_wire_below [clock_trunk_nets] Metal4]] > 0} {
    error "trunk stacks still moved aside after the second route"
  }
}

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas

write_stage eco
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build_dir/eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
