source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $rules_dir/reserved_tracks.tcl
read_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 strap centres (pdngen offsets are to a strap centre) must sit in the middle of a gap between reserved tracks, where a
# strap of up to 0.99 um keeps wide-metal spacing to both reserved wires.
set gap_centre_offset [expr {$reserved_offset + $reserved_pitch / 2}]
proc gap_centre_near {y} {
  set k [expr {round(($y - $::gap_centre_offset) / double($::reserved_pitch))}]
  expr {$::gap_centre_offset + $k * $::reserved_pitch}
}

# CORE GRID
# Rails repeat every two rows per net and the gaps every four Metal5 tracks, so a group of
# four rows (36 tracks) holds one ground rail under a reserved track, one ground rail on a
# gap centre and two power rails a track away from one. The first row's bottom rail is
# ground and lies on a reserved track.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y     [[$block getCoreArea] yMin]
if {($core_y - $reserved_offset) % $reserved_pitch != 0} {
  error "core origin is off the reserved-track phase"
}
set group_pitch [expr {$strap_core_pitch_rows * $row_height / double($dbu)}]
set ground_strap [expr {([gap_centre_near [expr {$core_y + 2 * $row_height}]] - $core_y) / double($dbu)}]
set power_strap_low [expr {([gap_centre_near [expr {$core_y + $row_height + $track_pitch}]] - $core_y) / double($dbu)}]
set power_strap_high [expr {([gap_centre_near [expr {$core_y + 3 * $row_height - $track_pitch}]] - $core_y) / double($dbu)}]
set half_strap [expr {$strap_width / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal4 stitches of both nets cross every rail. The ground rails under reserved tracks
# reach their net only through them, and the power straps lie a track off the power rails,
# too little overlap for a via stack, so the power rails need them as well.
add_pdn_stripe -grid core -layer Metal4 -width $stitch_width -pitch $stitch_pitch -offset [expr {$stitch_pitch / 2}] -nets VSS
add_pdn_stripe -grid core -layer Metal4 -width $stitch_width -pitch $stitch_pitch -offset [expr {$stitch_pitch / 4}] -nets VDD
foreach {net centre} [list VSS $ground_strap VDD $power_strap_low VDD $power_strap_high] {
  add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $group_pitch \
    -offset $centre -nets $net
}
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers [list Metal5 $top_strap_layer]

# MACRO GRIDS
# Each Metal4 supply stripe of a macro gets its own Metal5 strap in the legal gap closest to
# the stripe's centre line. Upright macros have horizontal stripes, the kernel macro vertical
# ones, which a regular strap pattern crosses.
proc supply_lines {inst layer} {
  set lines {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry tech_layer rect
      if {[$tech_layer getName] eq $layer} {
        lappend lines [list [$net getName] [$rect yMin] [$rect yMax]]
      }
    }
  }
  return [lsort -unique $lines]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set grid macro_[string map {. _} $name]
  set box [$inst getBBox]
  define_pdn_grid -name $grid -macro -instances "^[string map {. \\.} $name]\$" -halo 0 -grid_over_boundary
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    set done {}
    foreach line [supply_lines $inst Metal4] {
      lassign $line net low high
      set centre [gap_centre_near [expr {($low + $high) / 2}]]
      if {$centre - $half_strap * $dbu < $low || $centre + $half_strap * $dbu > $high} {
        error "no legal Metal5 gap over the $net stripe of $name at [expr {$low / double($dbu)}]"
      }
      if {"$net $centre" in $done} {
        continue
      }
      lappend done "$net $centre"
      add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch [expr {[$box dy] / double($dbu)}] \
        -offset [expr {($centre - [$box yMin]) / double($dbu)}] -number_of_straps 1 -nets $net
    }
  } else {
    set first [expr {([gap_centre_near [expr {[$box yMin] + $reserved_pitch}]] - [$box yMin]) / double($dbu)}]
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch [expr {4 * $reserved_pitch / double($dbu)}] \
      -offset $first -starts_with POWER
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers [list Metal5 $top_strap_layer]
}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
