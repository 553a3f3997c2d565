source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

if {![info exists ::env(timing_mode)] || $::env(timing_mode) ni {func shift capture}} {
  error "hand-off: set timing_mode to func, shift or capture"
}

# The port delays count from the mean clock arrival at the registers, which the constraints
# look up in this database, so the written file holds their final figures.
read_corner_liberty slow
set ::clock_tree_built [clock_tree_built]
if {[routed_nets] > 0} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
read_sdc $::env(CIRE_SDC)
write_sdc -digits 4 $::env(CIRE_VIEW)
