source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]
set corner $::env(CIRE_CORNER)
set scale [corner_setting $corner capacitance]

if {[routed_nets] == 0} {
  error "hand-off: $::env(CIRE_DB) has no routed net, so it has no parasitics to extract"
}

set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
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
