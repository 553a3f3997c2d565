# Arguments: the figure files of both sides at each corner, then the table to write.

# The model must give every figure of the routed block to within this, in ns.
set tolerance 0.010

set labels {
  setup               "setup"
  hold                "hold"
  clock_to_output_max "clock to output, latest"
  clock_to_output_min "clock to output, earliest"
}

set figures {}
set rows {}
set corners {}
foreach path [lrange $argv 0 end-1] {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
      error "handoff_model_table: $path holds a line that does not parse: $line"
    }
    lassign $line corner side port name value
    dict set figures $corner $side $port $name $value
    if {[list $port $name] ni $rows} {
      lappend rows [list $port $name]
    }
    if {$corner ni $corners} {
      lappend corners $corner
    }
  }
  close $file
}

set failures 0
set worst 0.0
set table {}
foreach row $rows {
  lassign $row port name
  set cells [list $port [dict get $labels $name]]
  foreach corner $corners {
    foreach side {model routed} {
      if {![dict exists $figures $corner $side $port $name]} {
        puts "handoff_model_table: no $side figure for $port $name at $corner"
        incr failures
        lappend cells "--"
        continue
      }
      lappend cells [format %.3f [dict get $figures $corner $side $port $name]]
    }
    if {[dict exists $figures $corner model $port $name] && [dict exists $figures $corner routed $port $name]} {
      set difference [expr {abs([dict get $figures $corner model $port $name] - [dict get $figures $corner routed $port $name])}]
      set worst [expr {max($worst, $difference)}]
      if {$difference > $tolerance} {
        puts [format "handoff_model_table: %s %s at %s: model and routed block differ by %.3f ns" $port $name $corner $difference]
        incr failures
      }
    }
  }
  lappend table $cells
}

# Simple reStructuredText table
set header [list port figure]
foreach corner $corners {
  lappend header "$corner model" "$corner block"
}
set widths {}
foreach column [lsearch -all $header *] {
  set width [string length [lindex $header $column]]
  foreach cells $table {
    set width [expr {max($width, [string length [lindex $cells $column]])}]
  }
  lappend widths $width
}
proc rule {widths} {
  return [join [lmap width $widths {string repeat = $width}] "  "]
}
proc line {widths cells} {
  set text {}
  foreach width $widths cell $cells {
    if {[string is double -strict $cell]} {
      lappend text [format %*s $width $cell]
    } else {
      lappend text [format %-*s $width $cell]
    }
  }
  return [string trimright [join $text "  "]]
}
set output [list [rule $widths] [line $widths $header] [rule $widths]]
foreach cells $table {
  lappend output [line $widths $cells]
}
lappend output [rule $widths]

set file [open [lindex $argv end] w]
puts $file [join $output \n]
close $file
puts [format "handoff_model_table: %d figures at %s, largest difference %.3f ns (bound %.3f)" \
  [llength $table] [join $corners " and "] $worst $tolerance]
if {$failures > 0 || ![llength $table]} {
  puts "handoff_model_table: FAIL"
  exit 1
}
puts "handoff_model_table: PASS"
