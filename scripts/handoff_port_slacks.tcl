source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

# The project's own constraints on the hand-off netlist, for the check of the hand-off
# constraints: one line for each port with its worst setup and hold slack.
read_kit_lef
read_corner_liberty $::env(CIRE_CORNER)
read_verilog $::env(CIRE_NETLIST)
link_design $design_top
read_spef $::env(CIRE_SPEF)
set ::clock_tree_built 1
set timing_mode $::env(timing_mode)
read_sdc $::env(CIRE_SDC)

set file [open $::env(CIRE_SLACKS) w]
foreach port [get_ports *] {
  puts $file "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $file
