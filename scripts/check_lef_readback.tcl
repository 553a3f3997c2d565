set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set design_top [expr {[info exists ::env(CIRE_TOP)] ? $::env(CIRE_TOP) : "cire"}]

set problems 0
proc problem {text} {
  puts "check_lef_readback: $text"
  incr ::problems
}

set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $kit_cells/sg13g2_tech.lef
read_lef $kit_cells/sg13g2_stdcell.lef

# READ BACK
# The abstract's own messages are caught apart from the kit's, so that any warning or error
# that it raises fails the check.
utl::redirectStringBegin
set read_failed [catch {read_lef $::env(CIRE_LEF)} read_error]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [regexp -all -line -inline {^.*\[(?:WARNING|ERROR|CRITICAL)[^\]]*\].*$} $messages] {
  problem $line
}
if {$read_failed} {
  problem $read_error
}

# MACRO
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  problem "no macro $design_top in $::env(CIRE_LEF)"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  problem "$design_top has class [$master getType], not BLOCK"
}
set site [$master getSite]
if {$site eq "NULL"} {
  problem "$design_top has no site"
} else {
  set site [$site getName]
}

# PINS
set uses {}
foreach mterm [$master getMTerms] {
  dict incr uses [$mterm getSigType]
  set boxes 0
  foreach mpin [$mterm getMPins] {
    incr boxes [llength [$mpin getGeometry]]
  }
  if {$boxes == 0} {
    problem "pin [$mterm getName] has no shape"
  }
}
foreach {pin use} {VDD POWER VSS GROUND clk_core CLOCK hclk CLOCK} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    problem "no $use pin $pin"
  }
}

# OBSTRUCTIONS
set layers {}
set unruled 0
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  dict incr layers [$layer getName]
  if {[$layer getType] eq "ROUTING" && [$box getDesignRuleWidth] <= 0} {
    incr unruled
  }
}
if {$unruled > 0} {
  problem "$unruled obstruction rectangles have no design rule width"
}
set tech [ord::get_db_tech]
regexp {^(\S+)-} $signal_layers -> bottom_name
set top_level [[$tech findLayer $top_strap_layer] getRoutingLevel]
for {set level [[$tech findLayer $bottom_name] getRoutingLevel]} {$level <= $top_level} {incr level} {
  set layer [[$tech findRoutingLayer $level] getName]
  if {![dict exists $layers $layer]} {
    problem "no obstruction on $layer"
  }
}

puts "check_lef_readback: [$master getWidth] x [$master getHeight] dbu, site $site, pins $uses"
puts "check_lef_readback: obstruction rectangles $layers"
puts "check_lef_readback: $problems problems"
exit [expr {$problems > 0}]
