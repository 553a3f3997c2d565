source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]
set corner $::env(CIRE_CORNER)
set side   $::env(CIRE_SIDE)

# SAMPLE PORTS
# port, clock, direction: the first and last bit of each interface's buses
set samples {
  {evt_data[0]}    clk_core input
  {evt_data[95]}   clk_core input
  img_ready        clk_core input
  {img_data[0]}    clk_core output
  {img_data[63]}   clk_core output
  {ahb_haddr[0]}   hclk     input
  {ahb_haddr[11]}  hclk     input
  {ahb_hrdata[0]}  hclk     output
  {ahb_hrdata[31]} hclk     output
  irq              hclk     output
}

# DESIGN
# The routed side is the written netlist with its parasitics. The model side is the
# timing model, instantiated alone in a top with the same ports.
read_kit_lef
read_corner_liberty $corner
set netlist $::env(CIRE_NETLIST)
if {$side eq "routed"} {
  read_verilog $netlist
  link_design $design_top
  read_spef $::env(CIRE_SPEF)
} elseif {$side eq "model"} {
  read_lef $::env(CIRE_LEF)
  read_liberty $::env(CIRE_LIB)
  set file [open $netlist]
  set header {}
  set ports {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend header "  $direction $range$name;"
      lappend ports $name
    } elseif {[llength $ports] && [regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $file
  set top [file join [file dirname $::env(CIRE_FIGURES)] cire_model_top.v]
  set file [open $top w]
  puts $file "module cire_model_top ([join $ports {, }]);"
  puts $file [join $header \n]
  puts $file "  $design_top u_block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $top
  link_design cire_model_top
} else {
  error "hand-off: CIRE_SIDE is routed or model, not $side"
}

# CONSTRAINTS
# Every figure counts from the clock edge at the block's clock pin, with no uncertainty
# and no port budget. Both sides get the block's derates, as the chip applies its own to
# the model. The model's setup and hold arcs hold the derates of the paths inside it, and
# its delay arcs get them from the timer.
set periods {clk_core 8.0 hclk 20.0}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_false_path -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -to [get_clocks clk_core]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_load 0.020 [all_outputs]
foreach {port clock direction} $samples {
  if {$direction eq "input"} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $port]
    set_input_delay 0.0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0.0 -clock $clock [get_ports $port]
  }
}

# FIGURES
# Input: setup time (period less setup slack) and hold time (hold slack negated).
# Output: latest and earliest clock to output (period less setup slack, and hold slack).
set file [open $::env(CIRE_FIGURES) w]
foreach {port clock direction} $samples {
  set object [get_ports $port]
  set period [dict get $periods $clock]
  set setup_slack [get_property $object slack_max]
  set hold_slack [get_property $object slack_min]
  if {![string is double -strict $setup_slack] || ![string is double -strict $hold_slack]
      || abs($setup_slack) > 1e3 || abs($hold_slack) > 1e3} {
    error "hand-off: $port has no timed path on the $side side ($setup_slack, $hold_slack)"
  }
  set late [expr {$period - $setup_slack}]
  set early $hold_slack
  if {$direction eq "input"} {
    set figures [list setup $late hold [expr {-$early}]]
  } else {
    set figures [list clock_to_output_max $late clock_to_output_min $early]
  }
  foreach {name value} $figures {
    puts $file [format "%s %s %s %s %.3f" $corner $side $port $name $value]
  }
}
close $file
