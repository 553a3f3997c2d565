set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
read_stage [file rootname [file tail $::env(CIRE_DB)]]
set_propagated_clock [all_clocks]
# A routed block is timed on the slow corner's parasitics (the hand-off extraction, whose
# capacitance is scaled for the corner), not on the layout's own nominal file.
if {[info exists ::env(CIRE_SPEF)] && $::env(CIRE_SPEF) ne ""} {
  read_spef $::env(CIRE_SPEF)
} elseif {[file exists [file rootname $::env(CIRE_DB)].spef]} {
  read_spef [file rootname $::env(CIRE_DB)].spef
} else {
  estimate_parasitics -placement
}

# Insertion delay and skew are taken over every sink of the clock, register and macro clock
# pins alike, at the slow corner, from the clock port at time zero. Skew is the spread of
# the late arrivals. The spread from the earliest early arrival to the latest late one,
# with the constraints' derates, is held to the same limit.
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
  # The pin properties give the extremes over both corners, so the slow corner's early
  # arrivals are asked of the timer pin by pin.
  set earliest_early ""
  foreach pin [all_registers -clock_pins -clock $clock] {
    sta::redirect_string_begin
    report_arrival -scene slow -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts "clock_report: no early clock arrival at [get_full_name $pin]"
      exit 1
    }
    if {$earliest_early eq "" || $early < $earliest_early} {
      set earliest_early $early
    }
  }
  set derated_skew [expr {$insertion - $earliest_early}]
  puts [format "%s skew_ns %.3f" $clock_name $skew]
  puts [format "%s skew_with_derates_ns %.3f" $clock_name $derated_skew]
  if {$insertion > $clock_max_insertion || $skew > $clock_max_skew || $derated_skew > $clock_max_skew} {
    set failed 1
  }
}
exit $failed
