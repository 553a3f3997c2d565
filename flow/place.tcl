source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_stage pdn
source $rules_dir/clock_layers.tcl
source $rules_dir/padding.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# MACRO INPUT DELAY CELLS
# The macros' input hold is largest at the slow corner, so every address, data and control
# input gets one delay cell beside its pin, where setup has room to spare.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
proc constant_source {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return 0
    }
  }
  return 1
}

set delay_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set centre_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set centre_y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || $net in $clock_nets} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [constant_source [[$driver getInst] getMaster]]} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # one cell width out from the pin edge, away from the macro centre
    set step [expr {round(4 * $dbu)}]
    if {abs($x - $centre_x) * [[$inst getBBox] dy] > abs($y - $centre_y) * [[$inst getBBox] dx]} {
      set x [expr {$x + ($x > $centre_x ? $step : -$step)}]
    } else {
      set y [expr {$y + ($y > $centre_y ? $step : -$step)}]
    }
    set cell [insert_buffer -buffer_cell $macro_input_delay_cell \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name macro_hold -net_name macro_hold]
    set_dont_touch $cell
    incr delay_cells
  }
}
puts "macro input delay cells: $delay_cells"

# CHANNEL MOUTHS
# Both ends of every channel between facing macro columns are held below full density, so
# that the band traffic can turn into the channel.
set east_facing {}
set west_facing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R90  { lappend east_facing [list [$box xMax] [$box yMin] [$box yMax]] }
    R270 { lappend west_facing [list [$box xMin] [$box yMin] [$box yMax]] }
  }
}
set all_columns [concat $east_facing $west_facing]
set y_low  [expr {[tcl::mathfunc::min {*}[lmap c $all_columns {lindex $c 1}]] / double($dbu)}]
set y_high [expr {[tcl::mathfunc::max {*}[lmap c $all_columns {lindex $c 2}]] / double($dbu)}]
foreach x_west [lsort -unique -integer [lmap c $east_facing {lindex $c 0}]] {
  set x_east [tcl::mathfunc::min {*}[lmap c $west_facing {
    expr {[lindex $c 0] > $x_west ? [lindex $c 0] : [[$block getDieArea] xMax]}
  }]]
  set x1 [expr {$x_west / double($dbu)}]
  set x2 [expr {$x_east / double($dbu)}]
  create_blockage -region [list $x1 $y_low $x2 [expr {$y_low + $channel_mouth_depth}]] -max_density $channel_mouth_density
  create_blockage -region [list $x1 [expr {$y_high - $channel_mouth_depth}] $x2 $y_high] -max_density $channel_mouth_density
  puts "channel [format %.2f $x1] to [format %.2f $x2] um"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chains are stitched by location, so they follow the global placement.
source $flow_dir/scan_stitch.tcl

# SPARE CELLS
source $flow_dir/spares.tcl
insert_spares

# PORT BUFFERS
# Every port that switches gets a buffer beside its pin, after the stitch has joined the
# scan ports. scan_mode is under case analysis in the flow, so it is buffered by name.
buffer_ports -inputs -outputs
set scan_mode_loads [get_pins -of_objects [get_nets -of_objects [get_ports scan_mode]] -filter "direction == input"]
insert_buffer -buffer_cell $port_buffer_cell -load_pins $scan_mode_loads -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# SCAN TAILS
# A chain ends beside its own strip, often far from its scan_out pin, and its last flop also
# drives functional logic. A buffer beside that flop takes the long wire to the port buffer,
# so that the functional paths see a short net.
foreach port [$block getBTerms] {
  if {!$scan_tail_buffers || ![string match {scan_out*} [$port getName]]} {
    continue
  }
  # Back from the port through its buffers to the chain's last flop
  set buffer [[[$port getNet] getFirstOutput] getInst]
  while {1} {
    if {![string match {sg13g2_buf_*} [[$buffer getMaster] getName]]} {
      error "scan tail: [$port getName] is driven by [$buffer getName], not through a buffer"
    }
    set source [[[$buffer findITerm A] getNet] getFirstOutput]
    if {![string match {sg13g2_buf_*} [[[$source getInst] getMaster] getName]]} {
      break
    }
    set buffer [$source getInst]
  }
  lassign [[$source getInst] getLocation] flop_x flop_y
  insert_buffer -buffer_cell $port_buffer_cell -load_pins [list [$buffer getName]/A] \
    -location [list [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}]] \
    -buffer_name scan_tail -net_name scan_tail
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# REPORTS
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/place_setup.rpt
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt -verbose

write_stage place
