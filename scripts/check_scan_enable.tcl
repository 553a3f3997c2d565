set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl

# Every mode holds scan_en still, so its own change is timed here: in capture, with scan_en
# free and the tester's port delays of the constraints, at the slow corner for setup and
# the fast corner for hold.
set timing_mode capture
read_db $::env(CIRE_DB)
set ::clock_tree_built 1
read_sdc $::env(CIRE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CIRE_SPEF_SLOW)
read_spef -corner fast $::env(CIRE_SPEF_FAST)
unset_case_analysis [get_ports scan_en]

# The tester's scan_en is given against each clock, and each clock's flops and gates are
# timed against the delay given for that clock.
set failed 0
foreach clock {clk_core hclk} {
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -from [get_clocks $clock] -through [get_ports scan_en] -to [get_clocks $clock] \
      -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "check_scan_enable: no $delay path from scan_en on $clock at the $corner corner"
      exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "check_scan_enable: %s %s slack %.3f ns at the %s corner, data arrival %.3f ns at %s" $clock \
      [expr {$delay eq "max" ? "setup" : "hold"}] $slack $corner [get_property $path arrival] \
      [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      set failed 1
    }
  }
}
exit $failed
