# Sink arrivals of clk_core on two sets of parasitics, split by part of the clock path
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
read_stage [file rootname [file tail $::env(CIRE_DB)]]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set sides [list flow $::env(CIRE_SPEF_FLOW) handoff $::env(CIRE_SPEF_HANDOFF)]
set count [expr {[info exists ::env(CIRE_COUNT)] ? $::env(CIRE_COUNT) : 20}]

# PATH POINTS
# Walking up from a sink: the leaf driver's output and input, the clock gate's output and
# input where there is one, and the output of the last trunk or spine cell.
proc path_points {pin} {
  set points [dict create sink $pin]
  set net [get_nets -of_objects $pin]
  while {[llength $net] > 0} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set wanted [expr {$master eq $::clock_gate_cell ? "CLK" : "A"}]
    set input {}
    foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $candidate name] eq $wanted} {
        lappend input $candidate
      }
    }
    if {![dict exists $points leaf_out]} {
      dict set points leaf_out $driver
      dict set points leaf_in [lindex $input 0]
    }
    if {$master eq $::clock_gate_cell && ![dict exists $points gate_out]} {
      dict set points gate_out $driver
      dict set points gate_in [lindex $input 0]
    }
    if {[regexp {^clk_(trunk|spine)} [get_full_name $inst]]} {
      dict set points trunk_out $driver
      break
    }
    if {[llength $input] != 1} {
      break
    }
    set net [get_nets -of_objects [lindex $input 0]]
  }
  return $points
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# ARRIVALS ON EACH SIDE
set sinks [all_registers -clock_pins -clock [get_clocks clk_core]]
set points {}
foreach pin $sinks {
  dict set points [get_full_name $pin] [path_points $pin]
}
set parts {trunk_out gate_in gate_out leaf_in leaf_out sink}
foreach {side file} $sides {
  read_spef $file
  foreach name [dict keys $points] {
    foreach part $parts {
      if {[dict exists $points $name $part]} {
        dict set times $side $name $part [arrival [dict get $points $name $part]]
      }
    }
  }
}

# REPORT
set by_handoff [lsort -real -index 1 [lmap name [dict keys $points] {list $name [dict get $times handoff $name sink]}]]
set chosen [concat [lrange $by_handoff 0 [expr {$count - 1}]] [lrange $by_handoff end-[expr {$count - 1}] end]]
puts "Arrivals in ns at the slow corner; the parts give handoff minus flow along the path."
puts [format "%-58s %6s %7s %7s %6s | %6s %6s %6s %6s %6s %6s" sink gated flow handoff diff \
  trunk spine gate below leaf wire]
foreach entry $chosen {
  set name [lindex $entry 0]
  foreach part $parts {
    if {[dict exists $times flow $name $part]} {
      set $part [expr {[dict get $times handoff $name $part] - [dict get $times flow $name $part]}]
    } else {
      set $part ""
    }
  }
  set gated [expr {$gate_in ne ""}]
  set tree_end [expr {$gated ? $gate_in : $leaf_in}]
  set gate_part [expr {$gated ? $gate_out - $gate_in : 0}]
  # Where the gate drives the sinks itself, it is the leaf cell too.
  set gate_is_leaf [expr {$gated && [dict get $points $name gate_out] eq [dict get $points $name leaf_out]}]
  set below [expr {$gated && !$gate_is_leaf ? $leaf_in - $gate_out : 0}]
  set leaf_part [expr {$gate_is_leaf ? 0 : $leaf_out - $leaf_in}]
  puts [format "%-58s %6s %7.3f %7.3f %6.3f | %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f" [string range $name end-57 end] \
    [expr {$gated ? "yes" : "no"}] [dict get $times flow $name sink] [dict get $times handoff $name sink] $sink \
    $trunk_out [expr {$tree_end - $trunk_out}] $gate_part $below $leaf_part [expr {$sink - $leaf_out}]]
}

# SPREAD ON EACH SIDE
foreach side {flow handoff} {
  set values [lmap name [dict keys $points] {dict get $times $side $name sink}]
  puts [format "%s: sinks %d, late arrivals %.3f to %.3f ns, spread %.3f ns" $side [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
