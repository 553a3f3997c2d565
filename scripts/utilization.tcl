set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
read_db $::env(CIRE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set cell_area 0.0
set macro_area 0.0
set cells 0
set spare_area 0.0
set spares 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  }
}
puts [format "core_um2 %.0f (%.2f x %.2f mm)" $core_area [expr {[$core dx] / 1e3 / $dbu}] [expr {[$core dy] / 1e3 / $dbu}]]
puts [format "cells %d cell_um2 %.0f macro_um2 %.0f" $cells $cell_area $macro_area]
# Spare cells and their tie cells are in the totals above and are given again on their own.
puts [format "cells_spare %d cell_um2_spare %.0f" $spares $spare_area]
puts [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "cell_utilization_outside_macros_pct %.1f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
# BANDS
# Cell density of the south band, the macro columns and the north band, over the rows that
# the macros leave free in each
set bottom [$core yMax]
set top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
    set top [expr {max($top, [[$inst getBBox] yMax])}]
  }
}
set bands [list south [$core yMin] $bottom columns $bottom $top north $top [$core yMax]]
foreach {band low high} $bands {
  set band_cells($band) 0.0
  set band_macros($band) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  foreach {band low high} $bands {
    if {$y >= $low && $y < $high} {
      if {[$master isBlock]} {
        set band_macros($band) [expr {$band_macros($band) + $area}]
      } else {
        set band_cells($band) [expr {$band_cells($band) + $area}]
      }
    }
  }
}
foreach {band low high} $bands {
  set band_area [expr {[$core dx] * double($high - $low) / ($dbu * $dbu)}]
  puts [format "utilization_band_%s_pct %.1f (%.2f um high, cells %.0f um2 outside %.0f um2 of macros)" $band \
    [expr {100 * $band_cells($band) / ($band_area - $band_macros($band))}] [expr {($high - $low) / double($dbu)}] \
    $band_cells($band) $band_macros($band)]
}

if {$unplaced > 0} {
  puts "utilization: $unplaced instances are not placed"
  exit 1
}
