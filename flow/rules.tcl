set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $kit_cells/sg13g2_tech.lef
read_lef $kit_cells/sg13g2_stdcell.lef

set rules_dir $::env(CIRE_BUILD)/rules
file mkdir $rules_dir
set tech [[ord::get_db] getTech]
set dbu  [$tech getDbUnitsPerMicron]

# RESERVED TRACKS
set layer [$tech findLayer $rule_reserved_layer]
if {[$layer getDirection] ne "HORIZONTAL"} {
  error "$rule_reserved_layer is not horizontal in the technology LEF"
}
set pitch  [$layer getPitch]
set offset [$layer getOffset]
set width  [$layer getWidth]
set out [open $rules_dir/reserved_tracks.tcl w]
puts $out "set reserved_layer  $rule_reserved_layer"
puts $out "set reserved_pitch  [expr {$pitch * $rule_reserved_period}]  ;# dbu"
puts $out "set reserved_offset $offset  ;# dbu from the die origin"
puts $out "set reserved_width  $width  ;# dbu"
puts $out "set track_pitch     $pitch  ;# dbu"
close $out

# CLOCK TRUNK LAYERS
regexp {^(\S+)-(\S+)$} $signal_layers -> low_name top_name
set top [$tech findLayer $top_name]
set levels [list [$top getRoutingLevel]]
for {set i 1} {$i < $rule_clock_trunk_layers} {incr i} {
  lappend levels [expr {[$top getRoutingLevel] - $i}]
}
set names {}
foreach level [lsort -integer $levels] {
  lappend names [[$tech findRoutingLayer $level] getName]
}
set out [open $rules_dir/clock_layers.tcl w]
puts $out "set clock_trunk_layers {$names}"
puts $out "set_routing_layers -signal $signal_layers -clock [lindex $names 0]-[lindex $names end]"
close $out

# PADDING
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      continue
    }
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG RESET SCAN TIEOFF}} {
        incr pins
      }
    }
    if {$pins >= $rule_padding_min_pins} {
      lappend padded [$master getName]
    }
  }
}
set out [open $rules_dir/padding.tcl w]
puts $out "set padded_masters {[lsort $padded]}"
puts $out "set_placement_padding -masters \$padded_masters -left $rule_padding_sites -right $rule_padding_sites"
close $out
puts "rules: reserved $rule_reserved_layer pitch [expr {$pitch * $rule_reserved_period}] dbu, clock trunk $names, [llength $padded] padded masters"
