set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
read_stage [file rootname [file tail $::env(CIRE_DB)]]
set_propagated_clock [all_clocks]
if {[file exists [file rootname $::env(CIRE_DB)].spef]} {
  read_spef [file rootname $::env(CIRE_DB)].spef
} else {
  estimate_parasitics -placement
}

# Insertion delay and skew are taken over every sink of the clock, register and macro clock
# pins alike, at the slow corner, from the clock port at time zero.
set failed 0
foreach clock_name {clk_core} {
  set clock [get_clocks $clock_name]
  set earliest {}
  set latest {}
  set sinks 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      puts "clock_report: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    incr sinks
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%s sinks %d" $clock_name $sinks]
  puts [format "%s insertion_ns %.3f at %s" $clock_name $insertion [lindex $latest 1]]
  puts [format "%s earliest_ns %.3f at %s" $clock_name [lindex $earliest 0] [lindex $earliest 1]]
  puts [format "%s skew_ns %.3f" $clock_name $skew]
  if {$insertion > $clock_max_insertion || $skew > $clock_max_skew} {
    set failed 1
  }
}
exit $failed
