source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

# Fill cells have no pins and no function, so they stay in the layout views only.
set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(CIRE_VIEW)
