source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $rules_dir/reserved_tracks.tcl

read_verilog $::env(CIRE_NETLIST)
link_design $design_top
read_sdc $::env(CIRE_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# OUTLINE
set site_width  0.48
set row_height  3.78
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + $core_margin_y + $core_margin_top}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
source $rules_dir/clock_layers.tcl

# RESERVED TRACKS
set tech_layer [[[ord::get_db] getTech] findLayer $reserved_layer]
set die [$block getDieArea]
for {set y $reserved_offset} {$y <= [$die yMax]} {incr y $reserved_pitch} {
  set low  [expr {max([$die yMin], $y - $reserved_width / 2)}]
  set high [expr {min([$die yMax], $y + $reserved_width / 2)}]
  odb::dbObstruction_create $block $tech_layer [$die xMin] $low [$die xMax] $high
}

# MACRO COLUMNS
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set big_macros [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set small_macros [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[llength $big_macros] != 12 || [llength $small_macros] != 1} {
  error "expected 12 image macros and one kernel macro, found [llength $big_macros] and [llength $small_macros]"
}
set big_master   [[lindex $big_macros 0] getMaster]
set column_width [expr {[$big_master getHeight] / double($dbu)}]
set macro_length [expr {[$big_master getWidth] / double($dbu)}]

# Column and stack position of each bank follow from its name: frame bank k sits in
# rasterizer slice k/2, column k%2, frame A over frame B; work bank k sits in column k/2 of
# the deconvolution slice, even banks over odd ones.
proc bank_place {name} {
  if {[regexp {frame_([ab])_bank(\d)} $name -> frame bank]} {
    return [list [expr {$bank / 2}] [expr {$bank % 2}] [expr {$frame eq "a" ? 1 : 0}]]
  }
  if {[regexp {work_bank(\d)} $name -> bank]} {
    return [list 2 [expr {$bank / 2}] [expr {($bank + 1) % 2}]]
  }
  error "no slice for macro $name"
}

set free_width [expr {$core_width - $band_west - 6 * $column_width - 2 * $macro_back_gap}]
set channel_total [expr {$free_width - $band_west}]
set slice_names {rasterizer0 rasterizer1 deconvolution}
set x [expr {$core_margin_x + $band_west}]
set channel_box {}
foreach slice $slice_names {
  set channel [expr {$channel_total * [dict get $channel_share $slice]}]
  set west_x($slice) $x
  set east_x($slice) [expr {$x + $column_width + $channel}]
  dict set channel_box $slice [list [expr {$x + $column_width}] [expr {$x + $column_width + $channel}]]
  set x [expr {$east_x($slice) + $column_width + $macro_back_gap}]
}
set column_bottom [expr {$core_margin_y + $band_south}]
set column_top    [expr {$column_bottom + 2 * $macro_length + $macro_stack_gap}]

proc snap {value step} { expr {round($value / $step) * $step} }

foreach inst $big_macros {
  lassign [bank_place [$inst getName]] slice_index column upper
  set slice [lindex $slice_names $slice_index]
  # Pins are on the macro's long south edge: R90 turns them east, R270 west.
  if {$column == 0} {
    set x $west_x($slice)
    set orient R90
  } else {
    set x $east_x($slice)
    set orient R270
  }
  set y [expr {$column_bottom + $upper * ($macro_length + $macro_stack_gap)}]
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.48] [snap $y $row_height]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set kernel [lindex $small_macros 0]
lassign [dict get $channel_box deconvolution] channel_west channel_east
set kernel_width  [expr {[[$kernel getMaster] getWidth] / double($dbu)}]
set kernel_height [expr {[[$kernel getMaster] getHeight] / double($dbu)}]
set kernel_x [expr {($channel_west + $channel_east - $kernel_width) / 2}]
set kernel_y [expr {$column_top - $kernel_height}]
place_macro -macro_name [$kernel getName] -location [list [snap $kernel_x 0.48] [snap $kernel_y $row_height]] -orientation R0 -exact
$kernel setPlacementStatus FIRM

# HALOS
foreach inst [concat $big_macros $small_macros] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  set halo [dict create west $macro_halo east $macro_halo south $macro_halo north $macro_halo]
  switch [$inst getOrient] {
    R90  { dict set halo east $macro_pin_halo }
    R270 { dict set halo west $macro_pin_halo }
    R0   { dict set halo south $macro_pin_halo }
  }
  set core [$block getCoreArea]
  create_blockage -region [list \
    [expr {max([$core xMin] / double($dbu), $x1 - [dict get $halo west])}] \
    [expr {max([$core yMin] / double($dbu), $y1 - [dict get $halo south])}] \
    [expr {min([$core xMax] / double($dbu), $x2 + [dict get $halo east])}] \
    [expr {min([$core yMax] / double($dbu), $y2 + [dict get $halo north])}]]
}

cut_rows -halo_width_x $macro_pin_halo -halo_width_y $macro_pin_halo

# PINS
# The pins keep the places that the chip was given with release 1.1, from a table of that
# floorplan: the pin placer's own choice follows the netlist and moved most of them.
set pin_table [open $flow_dir/$pin_table_file]
set placed_pins {}
foreach line [split [read $pin_table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed_pins $name
}
close $pin_table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no row in the pin table"
  }
}

# The slave never reads ahb_htrans[0], so in release 1.1 the pin placer left it at the edge's
# end. It goes beside ahb_htrans[1], on the nearest track that keeps two tracks to every
# other pin, so that no other pin moves.
set bus_pin [[lindex [[$block findBTerm {ahb_htrans[1]}] getBPins] 0] getBBox]
set stray [$block findBTerm {ahb_htrans[0]}]
set track [[[[ord::get_db] getTech] findLayer $pin_ver_layer] getPitch]
set taken {}
foreach bterm [$block getBTerms] {
  if {$bterm eq $stray || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [[$block getDieArea] yMax]} {
    lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set bus_x [expr {([$bus_pin xMin] + [$bus_pin xMax]) / 2}]
set stray_x ""
for {set step 2} {$stray_x eq "" && $step < 100} {incr step} {
  foreach x [list [expr {$bus_x + $step * $track}] [expr {$bus_x - $step * $track}]] {
    if {[lsearch -exact [lmap other $taken {expr {abs($other - $x) >= 2 * $track}}] 0] < 0} {
      set stray_x $x
      break
    }
  }
}
if {$stray_x eq ""} {
  error "no free track near ahb_htrans\[1\] for ahb_htrans\[0\]"
}
place_pin -pin_name {ahb_htrans[0]} -layer $pin_ver_layer \
  -location [list [expr {$stray_x / double($dbu)}] [expr {([$bus_pin yMin] + [$bus_pin yMax]) / 2.0 / $dbu}]] \
  -pin_size [list [expr {[$bus_pin dx] / double($dbu)}] [expr {[$bus_pin dy] / double($dbu)}]]

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

write_stage floorplan
