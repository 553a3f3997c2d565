source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_stage cts
set_propagated_clock [all_clocks]
source $rules_dir/clock_layers.tcl
source $rules_dir/padding.tcl
source $rules_dir/reserved_tracks.tcl
set_dont_use $dont_use_cells

# CLOCK TRUNKS
# The trunk nets keep to the two top signal layers and are routed first, from the via
# stacks laid on their pins just before detailed routing.
set trunk_names [lmap net [clock_trunk_nets] {$net getName}]
set_net_routing -layers [join $clock_trunk_layers -] $trunk_names

# SPARE OUTPUTS
source $flow_dir/spares.tcl
if {$spare_output_keepout} {
  hold_spare_outputs
}

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement

# TRUNK CELLS WITH ROOM
# Each trunk pin needs room for its via stack beside the stacks of its neighbours too, so
# a trunk cell that lacks it moves along its row, and the other cells make way.
source $flow_dir/trunk_stacks.tcl
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set moved [clear_trunk_cells [clock_trunk_nets] $site_width 40 1]
set trunk_cells [lsort -unique [concat {*}[lmap net [clock_trunk_nets] {lmap iterm [$net getITerms] {$iterm getInst}}]]]
set held {}
foreach inst $trunk_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst [concat $held $moved] {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas

# FILL
# Fill cells only: the kit's decap cells break a Metal1 rule next to some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
set trunk {}
foreach net [clock_trunk_nets] {
  dict set trunk $net 1
}
if {[lay_trunk_stacks [dict keys $trunk]] > 0} {
  set nets [mirror_cells $::missed_pins $trunk]
  reindex_trunk_wires [dict keys $trunk] $trunk
  if {[lay_trunk_stacks $nets 0] > 0} {
    error "trunk pins without room for a via stack"
  }
}
set trunk_names [lmap net [clock_trunk_nets] {$net getName}]
detailed_route -first_nets $trunk_names -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal3 -output_drc $build_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas

write_stage route

# PARASITICS AND TIMING
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build_dir/route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
