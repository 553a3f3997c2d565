source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]
set mode $::env(CIRE_MODE)
set sdc  $::env(CIRE_VIEW_SDC)

# ROUTED NETLIST
read_kit_lef
read_corner_liberty $::env(CIRE_CORNER)
read_verilog $::env(CIRE_NETLIST)
link_design $design_top
read_spef $::env(CIRE_SPEF)

if {[catch {read_sdc $sdc} message]} {
  puts "check_handoff_sdc: $sdc does not read: $message"
  exit 1
}

# UNMATCHED OBJECTS
# The file holds plain words only, so its object queries are read from the text. Each
# pattern is tried alone, so that one name that matches nothing is found even where others
# in the same list do match.
set file [open $sdc]
set text [read $file]
close $file
set unmatched {}
set at 0
while {[regexp -start $at -indices {\[(get_ports|get_pins|get_cells|get_nets|get_clocks) } $text found]} {
  set kind [string range $text [expr {[lindex $found 0] + 1}] [expr {[lindex $found 1] - 1}]]
  set at [expr {[lindex $found 1] + 1}]
  if {[string index $text $at] eq "\{"} {
    set close [string first "\}" $text $at]
    set words [string range $text [expr {$at + 1}] [expr {$close - 1}]]
  } else {
    set close [string first "\]" $text $at]
    set words [string range $text $at [expr {$close - 1}]]
  }
  set at $close
  foreach pattern [split [string trim $words]] {
    if {$pattern ne "" && ![llength [$kind -quiet $pattern]]} {
      lappend unmatched "$kind $pattern"
    }
  }
}
foreach item $unmatched {
  puts "check_handoff_sdc: $mode: $item matches nothing"
}

# UNCONSTRAINED ENDPOINTS
set report [file rootname $sdc]_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set file [open $report]
set lines [split [read $file] \n]
close $file
# Each warning and each pin listed below it counts, except the clock pins of the spare
# flops, which are tied low on purpose.
set warnings {}
foreach line $lines {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend warnings [list $line]
  } elseif {[llength $warnings] > 0 && [string trim $line] ne ""} {
    lset warnings end [concat [lindex $warnings end] [list [string trim $line]]]
  }
}
set gaps 0
set spare_clocks 0
foreach warning $warnings {
  set objects [lrange $warning 1 end]
  set spares [llength [lsearch -all -glob $objects {spare_*/CLK}]]
  incr spare_clocks $spares
  if {[llength $objects] == 0 || $spares < [llength $objects]} {
    incr gaps [expr {1 + [llength $objects] - $spares}]
    puts "check_handoff_sdc: $mode: [lindex $warning 0]"
  }
}
puts "check_handoff_sdc: $mode: $spare_clocks spare flop clock pins tied low"

# AGAINST THE PROJECT'S CONSTRAINTS
# On the same netlist and parasitics every input must read the setup and hold slack that
# the project's constraints give it. An output or a clock port may read less, never more,
# because a plain number gets no credit for the part of the block's clock tree that the
# reference register shares with the launching register.
set reference {}
set file [open $::env(CIRE_REFERENCE)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 3} {
    dict set reference [lindex $line 0] [lrange $line 1 2]
  }
}
close $file
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set differing 0
set pessimism 0.0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $reference $name]} {
    puts "check_handoff_sdc: $mode: $name has no slack from the project's constraints"
    incr differing
    continue
  }
  set may_read_less [expr {[get_property $port direction] eq "output" || $name in $clock_ports}]
  foreach own [list [get_property $port slack_max] [get_property $port slack_min]] \
          project [dict get $reference $name] check {setup hold} {
    if {![string is double -strict $own] || ![string is double -strict $project]
        || abs($own) > 1e20 || abs($project) > 1e20} {
      set same [expr {$own eq $project}]
    } elseif {$may_read_less} {
      set same [expr {$own <= $project + 0.001}]
      set pessimism [expr {max($pessimism, $project - $own)}]
    } else {
      set same [expr {abs($own - $project) <= 0.001}]
    }
    if {!$same} {
      incr differing
      puts "check_handoff_sdc: $mode: $name $check slack $own, against $project with the project's constraints"
    }
  }
}
puts [format "check_handoff_sdc: %s: %d port slacks differ from the project's constraints; outputs read up to %.3f ns less" \
  $mode $differing $pessimism]

set failures [expr {[llength $unmatched] + $gaps + $differing}]
puts "check_handoff_sdc: $mode: [llength $unmatched] unmatched patterns, $gaps lines of check_setup (report $report)"
if {$failures > 0} {
  puts "check_handoff_sdc: $mode: FAIL"
  exit 1
}
puts "check_handoff_sdc: $mode: PASS"
