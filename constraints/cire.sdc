# The sign-off modes set timing_mode to func, shift or capture. Without it (synthesis and
# layout) the clocks run at their functional periods and scan_mode and scan_en stay free,
# so that shift paths are timed and repaired for hold as well.
if {![info exists timing_mode]} {
  if {[info exists ::env(timing_mode)]} {
    set timing_mode $::env(timing_mode)
  } else {
    set timing_mode flow
  }
}
set test_mode [expr {$timing_mode in {shift capture}}]

# CLOCKS
if {$test_mode} {
  set core_period 50.0
  set host_period 50.0
} else {
  set core_period 8.0
  set host_period 20.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $host_period [get_ports hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $host_period}] [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST MODE
# The flow holds scan_mode at its functional value, since it is static in every mode and the
# reset bypass behind it is timed only at the 50 ns test clocks.
if {$timing_mode eq "flow"} {
  set_case_analysis 0 [get_ports scan_mode]
}
# Functional use holds both test inputs low.
if {$timing_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}
# Shift: the scan muxes select the chains and the clock gates are held open.
if {$timing_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}
# Capture: scan_mode keeps the reset bypass and the gates' test path selected while the
# flops load their functional data.
if {$timing_mode eq "capture"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival hclk]
set core_edge [expr {0.2 * $core_period}]
set host_edge [expr {0.2 * $host_period}]

# Event link
if {$test_mode} {
  set event_budget $core_edge
} else {
  set event_budget 3.2
}
set_input_delay {*}$core_outside -max $event_budget [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_outside -max $event_budget [get_ports evt_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports evt_ready]

# Image link
if {$test_mode} {
  set image_budget $core_edge
} else {
  set image_budget 4.0
}
set_input_delay {*}$core_outside -max $image_budget [get_ports img_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports img_ready]
set_output_delay {*}$core_outside -max $image_budget [get_ports {img_valid img_last img_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {img_valid img_last img_data[*]}]

# AHB-Lite
if {$test_mode} {
  set host_budget $host_edge
} else {
  set host_budget 9.0
}
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set host_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$host_outside -max $host_budget $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max $host_budget $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs
set_output_delay {*}$host_outside -max $host_edge [get_ports irq]
set_output_delay {*}$host_outside -min 0.0 [get_ports irq]

# Scan chains 0 to 14 run on clk_core and chain 15 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_edge [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_edge [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$host_outside -max $host_edge [get_ports {scan_in[15]}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$host_outside -max $host_edge [get_ports {scan_out[15]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[15]}]

# Test controls reach flops and clock gates of both clocks
set_input_delay {*}$core_outside -max $core_edge [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$host_outside -max $host_edge -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$host_outside -min 0.0 -add_delay [get_ports {scan_en scan_mode}]

# Resets
# The bus system releases hresetn on hclk, so it is timed like any hclk input. core_rst_n
# has its own synchronizer outside the test modes, which bypass it and let the pin drive
# the clk_core flops directly.
set_input_delay {*}$host_outside -max $host_edge [get_ports hresetn]
set_input_delay {*}$host_outside -min 0.0 [get_ports hresetn]
# The flow times these too, so that removal at the synchronizer is repaired for the test
# modes, where the pin drives it with no bound.
if {$test_mode || $timing_mode eq "flow"} {
  set_input_delay {*}$core_outside -max $core_edge [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
}

# CLOCK CROSSINGS
# Every path between the clocks enters a two-flop synchronizer or a held bus that a
# synchronized toggle qualifies. The bound of one clk_core period keeps each bus ahead of
# its toggle. In func hold is not checked because the two clocks have no phase relation.
# In the test modes both pins carry the test clock, but a capture pulses one clock per
# pattern (Integration notes, Test), so no crossing path is launched and captured by the
# same edge; shift uses only the chains, none of which crosses a clock.
set crossing_bound 8.0
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# ASYNCHRONOUS RESET
# In functional mode core_rst_n reaches only the asynchronous clear of its reset
# synchronizer, which releases on clk_core. The bound keeps the assertion within one
# clk_core period, and hold has no meaning for an asynchronous assertion.
if {$timing_mode eq "func"} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
}

# FLOW ONLY
# The flow leaves scan_en free so that shift paths get hold repair. Shift runs at 50 ns, so
# the flow does not hold the enable's tree to the 8 ns functional period.
if {$timing_mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}
