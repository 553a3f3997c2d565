source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]
set corner $::env(CIRE_CORNER)
set scale [corner_setting $corner capacitance]

# The routed DEF is extracted by OpenROAD's own extractor with the kit's rules, which is
# what sign-off extracts with, so the models and the chip see the block's sign-off wires.
read_kit_lef
read_def $::env(CIRE_DEF)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "hand-off: $::env(CIRE_DEF) has no routed net, so it has no parasitics to extract"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(CIRE_VIEW)

# CORNER SCALE
# Every capacitance of the file is given in its C_UNIT, so the corner's factor goes there.
set file [open $::env(CIRE_VIEW)]
set text [read $file]
close $file
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
  error "hand-off: no capacitance unit of 1 PF in $::env(CIRE_VIEW)"
}
set file [open $::env(CIRE_VIEW) w]
puts -nonewline $file $text
close $file
