source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]
set corner $::env(CIRE_CORNER)
set ::env(timing_mode) func

# One corner a session: with several loaded, every model gets the slow clock-to-output.
read_corner_liberty $corner
set ::clock_tree_built [clock_tree_built]

# PARASITICS
if {[info exists ::env(CIRE_SPEF)] && $::env(CIRE_SPEF) ne ""} {
  read_spef $::env(CIRE_SPEF)
} elseif {[routed_nets] == 0} {
  puts "hand-off: $::env(CIRE_DB) is not routed, so the $corner model rests on placement estimates"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  error "hand-off: $::env(CIRE_DB) is routed, so the $corner model needs its SPEF (CIRE_SPEF)"
}

# CONSTRAINTS WITHOUT DRIVING CELLS
# The driving cell of the clock port would count into every arc of the model, and the chip
# times the real driver itself.
set work [file join [file dirname $::env(CIRE_VIEW)] work]
file mkdir $work
set constraints [file join $work ${design_top}_${corner}_model.sdc]
set source [open $::env(CIRE_SDC)]
set target [open $constraints w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
puts "hand-off: $dropped set_driving_cell lines left out of the $corner model's constraints"
read_sdc $constraints

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $::env(CIRE_VIEW)

# AREA
# The model writer gives the area of the placed cells, fill cells included. The chip counts
# a block by its outline, so the cell's area is set to the die area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set footprint [format %.3f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
set file [open $::env(CIRE_VIEW)]
set model [read $file]
close $file
set area_pattern [string map [list NAME $design_top] {(cell \("NAME"\) \{\s*area : )[0-9.]+;}]
if {![regsub $area_pattern $model "\\1$footprint;" model]} {
  error "hand-off: no area line in the cell group of $::env(CIRE_VIEW)"
}
set file [open $::env(CIRE_VIEW) w]
puts -nonewline $file $model
close $file
puts "hand-off: $corner model area set to the die area, $footprint um2"
