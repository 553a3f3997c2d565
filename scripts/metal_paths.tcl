set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
read_stage [file rootname [file tail $::env(CIRE_DB)]]
set_propagated_clock [all_clocks]
read_spef $::env(CIRE_SPEF)

# NEW LOGIC
# The cells that the metal-only change wired in are listed in its record, one row per
# spare. Paths are reported through any of their pins, at the corner of the parasitics.
set cells {}
set record [open $::env(CIRE_CHANGE)]
gets $record
while {[gets $record line] >= 0} {
  lappend cells [lindex [split $line \t] 1]
}
close $record
if {[llength $cells] == 0} {
  puts "FAIL check_metal_paths: no cell in $::env(CIRE_CHANGE)"
  exit 1
}
set pins [get_pins -of_objects [get_cells $cells]]
if {[llength $pins] == 0} {
  puts "FAIL check_metal_paths: no pin of the changed cells"
  exit 1
}

# WORST PATHS
# Setup and hold, each clock as the capturing clock, five paths each, unique endpoints.
set failed 0
foreach clock {hclk clk_core} {
  foreach kind {max min} {
    set paths [find_timing_paths -through $pins -to [get_clocks $clock] -path_delay $kind \
      -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -corner slow]
    if {[llength $paths] == 0} {
      puts "FAIL check_metal_paths: no $kind path through the new logic to $clock"
      set failed 1
      continue
    }
    foreach path $paths {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts [format "check_metal_paths %s %s slack %.3f from %s to %s" $clock \
        [expr {$kind eq "max" ? "setup" : "hold"}] $slack $start $end]
      if {$slack < 0} {
        set failed 1
      }
    }
    report_checks -through $pins -to [get_clocks $clock] -path_delay $kind -group_path_count 5 -corner slow \
      -endpoint_path_count 1 -unique_paths_to_endpoint -fields {slew cap input_pins fanout} -digits 3
  }
}
if {$failed} {
  puts "FAIL check_metal_paths"
  exit 1
}
puts "PASS check_metal_paths"
