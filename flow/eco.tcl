source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_stage route
set_propagated_clock [all_clocks]
read_spef $build_dir/route.spef
source $rules_dir/clock_layers.tcl
source $rules_dir/padding.tcl
set_dont_use $dont_use_cells

# The routed cells stay where they are: only cells that the change adds or resizes move.
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}

# EDIT
remove_fillers
global_route -start_incremental
source $::env(CIRE_ECO)
repair_timing -setup -hold -hold_margin $hold_margin

# LEGALIZE AND REROUTE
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
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_stage eco
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build_dir/eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
