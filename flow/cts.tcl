source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_stage place
source $rules_dir/clock_layers.tcl
source $rules_dir/padding.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc um {value} { expr {round($value * $::dbu)} }

# CHANNELS
set east_facing {}
set west_facing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch [$inst getOrient] {
    R90  { lappend east_facing [[$inst getBBox] xMax] }
    R270 { lappend west_facing [[$inst getBBox] xMin] }
  }
}
set spine_x {}
foreach x_west [lsort -unique -integer $east_facing] {
  set x_east [tcl::mathfunc::min {*}[lmap x $west_facing {expr {$x > $x_west ? $x : [$core xMax]}}]]
  lappend spine_x [expr {($x_west + $x_east) / 2}]
}

# TRUNK CELLS
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set trunk_count 0
proc add_trunk_buffer {input_net x y} {
  set name clk_trunk_[incr ::trunk_count]
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {$x - [$::trunk_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $output
}

# SINKS BY CHANNEL
# Every clk_core sink moves to the spine of the channel nearest to it, so that each slice and
# its share of the bands hang from one spine. Clock gates get a tap of their own, so that
# their gated trees start high up the spine and not behind a full leaf tree.
set root_net [[$block findBTerm clk_core] getNet]
set tap_nets {}
set gate_nets {}
foreach x $spine_x {
  set net [odb::dbNet_create $block clk_tap_[llength $tap_nets]]
  $net setSigType CLOCK
  lappend tap_nets $net
  set net [odb::dbNet_create $block clk_gate_tap_[llength $gate_nets]]
  $net setSigType CLOCK
  lappend gate_nets $net
}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set best 0
  for {set i 1} {$i < [llength $spine_x]} {incr i} {
    if {abs($centre - [lindex $spine_x $i]) < abs($centre - [lindex $spine_x $best])} {
      set best $i
    }
  }
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    $iterm connect [lindex $gate_nets $best]
  } else {
    $iterm connect [lindex $tap_nets $best]
  }
}

# TRUNK ALONG THE SOUTH BAND
# The trunk runs east from the corner port to the middle of the core and splits there. Each
# branch has the same number of stages, so that every spine sees the same insertion delay.
set trunk_y [expr {[$core yMin] + [um [expr {$band_south / 2}]]}]
set trunk_y [expr {$trunk_y - ($trunk_y - [$core yMin]) % [[[lindex [$block getRows] 0] getSite] getHeight]}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set x [expr {max([$core xMin], [$port_box xMin])}]
set split_x [expr {([$core xMin] + [$core xMax]) / 2}]
set stages [expr {max(1, round(($split_x - $x) / double([um $clock_trunk_stage_length])))}]
set net $root_net
for {set i 0} {$i < $stages} {incr i} {
  set net [add_trunk_buffer $net [expr {$x + ($split_x - $x) * $i / $stages}] $trunk_y]
}
set split_net $net
foreach spine $spine_x tap $tap_nets {
  set net $split_net
  for {set i 1} {$i < $clock_branch_stages} {incr i} {
    set net [add_trunk_buffer $net [expr {$split_x + ($spine - $split_x) * $i / $clock_branch_stages}] $trunk_y]
  }
  set index [lsearch $tap_nets $tap]
  foreach output [list $tap [lindex $gate_nets $index]] kind {spine gate_spine} {
    set tap_inst [odb::dbInst_create $block $trunk_master clk_${kind}_$index]
    [$tap_inst findITerm A] connect $net
    [$tap_inst findITerm X] connect $output
    $tap_inst setLocation [expr {$spine - [$trunk_master getWidth] / 2}] $trunk_y
    $tap_inst setPlacementStatus PLACED
  }
}
global_connect
detailed_placement

# Trunk nets keep double width and spacing, and the rule file holds them to the top two
# signal layers.
create_ndr -name clock_trunk -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    set_dont_touch [$inst getName]
    lappend trunk_nets [[[$inst findITerm X] getNet] getName]
  }
}
lappend trunk_nets [$root_net getName]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# LEAF TREES
# Trees are built from each spine tap and behind every clock gate, and hclk gets its own.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_nets [concat [lmap net [concat $tap_nets $gate_nets] {$net getName}] $gated_nets [[[$block findBTerm hclk] getNet] getName]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# The trees behind the gates and beside them are built apart, so they are evened out here.
estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew -judge_by skew -rounds 4

# REPAIR
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_stage cts
