source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

if {![info exists ::env(timing_mode)] || $::env(timing_mode) ni {func shift capture}} {
  error "hand-off: set timing_mode to func, shift or capture"
}
set mode $::env(timing_mode)
set corner $::env(CIRE_CORNER)

# The port budgets count from a register's clock arrival, which is looked up once here in
# one corner's timing with its parasitics, as sign-off reads it. That arrival differs by
# corner, so each corner that is timed gets a file of its own.
read_corner_liberty $corner
set ::clock_tree_built [clock_tree_built]
if {[info exists ::env(CIRE_SPEF)] && $::env(CIRE_SPEF) ne ""} {
  read_spef $::env(CIRE_SPEF)
} elseif {[routed_nets] == 0} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  error "hand-off: $::env(CIRE_DB) is routed, so its constraints need the $corner SPEF (CIRE_SPEF)"
}
set timing_mode $mode
read_sdc $::env(CIRE_SDC)

# CLOCK ARRIVAL
# {clock {pin early late}} at the reference register that the constraints chose
set arrival {}
foreach clock {clk_core hclk} {
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "hand-off: $clock has no clock tree in $::env(CIRE_DB), so its port delays cannot be resolved"
  }
  set pin [lindex $words $at+1]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "hand-off: no rising arrival of $clock at [get_full_name $pin] in: $text"
  }
  dict set arrival $clock [list [get_full_name $pin] $early $late]
}

# RECORDING
# The project's constraints run in a second interpreter whose constraint commands only
# record their words, with the mode's variables and loops already resolved. A port delay
# against a reference register becomes a plain number against the clock: the launch side
# (input -max, output -min) takes the register's late arrival and the capture side its
# early one, as the timer does for a reference pin.
set recorder [interp create]
interp alias $recorder record {} record
interp alias $recorder port_delay {} port_delay
set commands {}

proc record {line words} {
  dict lappend ::commands $line $words
}

proc number {value} {
  set text [format %.3f $value]
  return [expr {$text eq "-0.000" ? "0.000" : $text}]
}

proc port_delay {line kind words} {
  set clock ""
  set side {}
  set delay ""
  set rest {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock {
        set clock [lindex $words [incr i]]
      }
      -reference_pin {
        set reference [lindex $words [incr i]]
      }
      -max - -min {
        lappend side [string range $word 1 end]
      }
      default {
        if {$delay eq "" && [string is double -strict $word]} {
          set delay $word
        } else {
          lappend rest $word
        }
      }
    }
  }
  if {$clock eq "" || $delay eq ""} {
    error "hand-off: $kind on line $line has no clock or no delay: $words"
  }
  if {![llength $side]} {
    set side {max min}
  }
  foreach bound $side {
    set value $delay
    if {[info exists reference]} {
      lassign [dict get $::arrival $clock] pin early late
      set launch [expr {($kind eq "set_input_delay") == ($bound eq "max")}]
      set time [expr {$launch ? $late : $early}]
      set value [expr {$kind eq "set_input_delay" ? $delay + $time : $delay - $time}]
    }
    record $line [list $kind -clock $clock -$bound [number $value] {*}$rest]
  }
}

$recorder eval {
  proc where {} {
    return [dict get [info frame -2] line]
  }

  proc object {kind args} {
    if {![llength $args]} {
      return "\[$kind\]"
    }
    set words {}
    foreach word $args {
      if {[string match -* $word]} {
        lappend words $word
        continue
      }
      set names [join $word]
      if {[regexp {[][\s$\\{}"]} $names]} {
        lappend words "{$names}"
      } else {
        lappend words $names
      }
    }
    return "\[$kind [join $words]\]"
  }
  foreach kind {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers current_design} {
    proc $kind {args} "object $kind {*}\$args"
  }

  foreach kind {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
                set_clock_latency set_clock_transition set_clock_groups set_case_analysis
                set_timing_derate set_driving_cell set_input_transition set_load set_max_fanout
                set_max_transition set_max_capacitance set_max_delay set_min_delay set_false_path
                set_multicycle_path set_disable_timing} {
    proc $kind {args} "record \[where\] \[linsert \$args 0 $kind\]"
  }
  foreach kind {set_input_delay set_output_delay} {
    proc $kind {args} "port_delay \[where\] $kind \$args"
  }

  # The arrival helper is the only file that the constraints may source.
  rename source source_file
  proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
      error "hand-off: the constraints source $path"
    }
    record [where] note
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin $clock]
  }
  proc mean_clock_arrival {args} {
    error "hand-off: mean_clock_arrival has no plain-number form"
  }
  proc unknown {name args} {
    error "hand-off: the constraints call $name, which the recorder does not know"
  }
}
$recorder eval [list set timing_mode $mode]
$recorder eval [list set ::clock_tree_built $::clock_tree_built]
$recorder eval [list source_file [file normalize $::env(CIRE_SDC)]]

# WRITING
# Commands keep the order and the comments of the project's constraints. A capital heading
# stays if any command follows it before the next heading, and other comment blocks stay if
# a command follows them before the next comment.
set file [open $::env(CIRE_SDC)]
set source_lines [split [read $file] \n]
close $file

set blocks {}
set kept {}
set block {}
set line_number 0
foreach text $source_lines {
  incr line_number
  if {[regexp {^\s*#} $text]} {
    lappend block [string trim $text]
    continue
  }
  if {[llength $block]} {
    lappend blocks [expr {$line_number - [llength $block]}] $block
    set block {}
  }
}

proc heading {text} {
  return [regexp {^# [A-Z0-9 ,/-]+$} $text]
}

proc commands_between {first last} {
  foreach line [dict keys $::commands] {
    if {$line > $first && $line < $last} {
      return 1
    }
  }
  return 0
}

set starts [dict keys $blocks]
set headings {}
foreach start $starts {
  if {[heading [lindex [dict get $blocks $start] 0]]} {
    lappend headings $start
  }
}
lappend starts [llength $source_lines]
lappend headings [llength $source_lines]

set output {}
lappend output "# Mode $mode of $design_top at the $corner corner, resolved by scripts/handoff_sdc.tcl from"
lappend output "# constraints/cire.sdc on the routed database. Time only the $corner corner with it."
set index 0
foreach start [lrange $starts 0 end-1] {
  set next_block [lindex $starts [incr index]]
  set lines [dict get $blocks $start]
  set keep {}
  if {[heading [lindex $lines 0]]} {
    set next_heading [lindex $headings [expr {[lsearch $headings $start] + 1}]]
    if {[commands_between $start $next_heading]} {
      lappend keep [lindex $lines 0]
    }
    set lines [lrange $lines 1 end]
  }
  if {[llength $lines] && [commands_between $start $next_block]} {
    lappend keep {*}$lines
  }
  dict set kept $start $keep
}

set printed_line 0
proc flush_comments {upto} {
  global output kept printed_line
  foreach start [dict keys $kept] {
    if {$start > $printed_line && $start <= $upto && [llength [dict get $kept $start]]} {
      set last [lindex $output end]
      if {$last ne "" && ![heading $last]} {
        lappend output ""
      }
      lappend output {*}[dict get $kept $start]
    }
  }
  set printed_line $upto
}

set written 0
foreach line [lsort -integer [dict keys $commands]] {
  flush_comments $line
  foreach words [dict get $commands $line] {
    if {$words eq "note"} {
      lappend output "# Each budget counts from the clock at one register near the mean arrival of its"
      lappend output "# tree. That arrival is added to input delays and taken from output delays, late"
      lappend output "# where the port launches and early where it captures."
      dict for {clock figures} $arrival {
        lassign $figures pin early late
        lappend output "# $clock at $pin: [number $early] ns early, [number $late] ns late"
      }
      continue
    }
    lappend output [join $words]
    incr written
  }
}

set file [open $::env(CIRE_VIEW) w]
puts $file [join $output \n]
close $file
puts "hand-off: $written constraints of mode $mode at the $corner corner written to $::env(CIRE_VIEW)"
