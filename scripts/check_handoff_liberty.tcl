# Arguments: CORNER=FILE for each timing model, slowest first.

# PORTS
# name, width, kind, clock: the functional mode's view of every port
set ports {
  clk_core      1  clock   clk_core
  hclk          1  clock   hclk
  evt_valid     1  input   clk_core
  evt_data      96 input   clk_core
  evt_ready     1  output  clk_core
  img_valid     1  output  clk_core
  img_last      1  output  clk_core
  img_data      64 output  clk_core
  img_ready     1  input   clk_core
  ahb_hsel      1  input   hclk
  ahb_haddr     12 input   hclk
  ahb_htrans    2  input   hclk
  ahb_hwrite    1  input   hclk
  ahb_hsize     3  input   hclk
  ahb_hwdata    32 input   hclk
  ahb_hready    1  input   hclk
  ahb_hreadyout 1  output  hclk
  ahb_hrdata    32 output  hclk
  ahb_hresp     1  output  hclk
  irq           1  output  hclk
  hresetn       1  input   hclk
  core_rst_n    1  reset   clk_core
  scan_mode     1  held    {}
  scan_en       1  held    {}
}
# Chains 0 to 14 shift on clk_core and chain 15 on hclk, and their ports are timed in
# every mode.
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 15 ? "clk_core" : "hclk"}]
  lappend ports "scan_in\[$chain\]" 1 input $clock "scan_out\[$chain\]" 1 output $clock
}

# Arcs that each kind of port must have. core_rst_n only clears the reset synchronizer in
# this mode, so its assertion has a bound and no hold check. scan_mode and scan_en are held
# low by case analysis and have no arcs.
set needed {
  clock   {max_clock_tree_path min_clock_tree_path}
  input   {setup_rising hold_rising}
  output  {rising_edge}
  reset   {setup_rising}
  held    {}
  unread  {}
}

set expected {}
foreach {name width kind clock} $ports {
  if {$width == 1} {
    dict set expected $name [list $kind $clock]
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set expected "$name\[$bit\]" [list $kind $clock]
    }
  }
}
# SEQ and NONSEQ are served alike, and IDLE and BUSY alike, so htrans[0] is never read.
dict set expected {ahb_htrans[0]} {unread {}}

# READING
# {pin {{type related first_value} ...}} of the one cell in the file, with the first
# number of each arc's first table
proc read_arcs {path} {
  set file [open $path]
  set stack {}
  set arcs {}
  set header {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      if {$group eq "library" && ![llength $stack]} {
        dict set header library $name
      } elseif {$group eq "cell" && [llength $stack] == 1} {
        dict lappend header cells $name
      }
      lappend stack [list $group $name]
      if {$group eq "timing"} {
        set arc [dict create type {} related {} value {}]
      }
      continue
    }
    if {$line eq "\}"} {
      set top [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[lindex $top 0] eq "timing"} {
        set pin [lindex [lsearch -inline -index 0 $stack pin] 1]
        if {$pin eq ""} {
          error "$path: a timing group outside any pin"
        }
        dict lappend arcs $pin [list [dict get $arc type] [dict get $arc related] [dict get $arc value]]
      }
      continue
    }
    if {[llength $stack] == 1 && [regexp {^nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
      dict set header voltage $voltage
    }
    if {[lindex $stack end 0] eq "pin" && [regexp {^direction\s*:\s*(\w+)} $line -> direction]} {
      dict set header direction [lindex $stack end 1] $direction
    }
    if {[lsearch -index 0 $stack timing] < 0} {
      continue
    }
    if {[regexp {^timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set arc type $type
    } elseif {[regexp {^related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
      dict set arc related $related
    } elseif {[dict get $arc value] eq "" && [regexp {^values\s*\(\s*"\s*([-0-9.eE]+)} $line -> value]} {
      dict set arc value $value
    }
  }
  close $file
  if {[llength $stack]} {
    error "$path: [llength $stack] groups are not closed"
  }
  return [list $header $arcs]
}

# CHECKS
set top [expr {[info exists ::env(CIRE_TOP)] ? $::env(CIRE_TOP) : "cire"}]
set failures 0
proc fail {message} {
  puts "check_handoff_liberty: $message"
  incr ::failures
}

set figures {}
foreach argument $argv {
  if {![regexp {^(\w+)=(.+)$} $argument -> corner path]} {
    error "check_handoff_liberty: give CORNER=FILE, not $argument"
  }
  if {[catch {read_arcs $path} result]} {
    fail "$corner: $result"
    continue
  }
  lassign $result header arcs

  # The library and its one cell carry the level's name, so that the models of the two
  # levels cannot be mistaken for each other on one chip.
  set library [expr {[dict exists $header library] ? [dict get $header library] : ""}]
  set cells [expr {[dict exists $header cells] ? [dict get $header cells] : {}}]
  if {$library ne "${top}_$corner"} {
    fail "$corner: the library is named '$library', not ${top}_$corner"
  }
  if {$cells ne [list $top]} {
    fail "$corner: the library holds the cells {$cells}, not the one cell $top"
  }

  set pins {}
  if {[dict exists $header direction]} {
    set pins [dict keys [dict get $header direction]]
  }

  foreach pin $pins {
    if {![dict exists $expected $pin]} {
      fail "$corner: $pin is no port of the block"
    }
  }
  dict for {pin role} $expected {
    lassign $role kind clock
    if {$pin ni $pins} {
      fail "$corner: port $pin is missing"
      continue
    }
    set found {}
    if {[dict exists $arcs $pin]} {
      set found [dict get $arcs $pin]
    }
    foreach arc $found {
      lassign $arc type related value
      if {$type eq "combinational" || [string match *three_state* $type]} {
        fail "$corner: $pin has a $type arc from $related, but every port meets a register"
      } elseif {$kind eq "clock" && $related ne "" && $related ne $pin} {
        fail "$corner: a $type arc joins $related to the clock $pin"
      } elseif {$kind ne "clock" && $related ne $clock} {
        fail "$corner: $pin has a $type arc against $related, not against [expr {$clock eq "" ? "no clock" : $clock}]"
      }
    }
    foreach type [dict get $needed $kind] {
      set matches [lsearch -all -inline -index 0 $found $type]
      if {![llength $matches]} {
        fail "$corner: $pin has no $type arc[expr {$clock eq "" ? "" : " against $clock"}]"
        continue
      }
      set value [tcl::mathfunc::max {*}[lmap arc $matches {lindex $arc 2}]]
      if {$type eq "max_clock_tree_path"} {
        dict lappend figures $corner "$pin insertion" $value
      } elseif {$type eq "rising_edge"} {
        dict lappend figures $corner "$clock clock-to-output" $value
      }
    }
    if {[dict get $needed $kind] eq "" && [llength $found]} {
      fail "$corner: $pin is held in this mode but has [llength $found] arcs"
    }
  }
  puts "check_handoff_liberty: $corner: [llength $pins] pins, [llength [join [dict values $arcs]]] arcs read from $path"
  lappend corners $corner
}

# CORNER ORDER
# Each model comes from a session of its own. A model written with another corner loaded
# takes that corner's delays, which shows as an insertion or clock-to-output no shorter
# than the slower corner's.
if {[info exists corners]} {
  foreach figure {"clk_core insertion" "hclk insertion" "clk_core clock-to-output" "hclk clock-to-output"} {
    set previous ""
    foreach corner $corners {
      set values {}
      foreach {name value} [dict get $figures $corner] {
        if {$name eq $figure} {
          lappend values $value
        }
      }
      if {![llength $values]} {
        fail "$corner: no $figure figure"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "check_handoff_liberty: %s: %s %.3f ns (mean of %d)" $corner $figure $mean [llength $values]]
      if {$previous ne "" && $mean >= $previous} {
        fail "$corner: $figure [format %.3f $mean] ns is not below the slower corner's [format %.3f $previous] ns"
      }
      set previous $mean
    }
  }
}

if {$failures > 0 || ![info exists corners] || [llength $corners] != [llength $argv]} {
  puts "check_handoff_liberty: FAIL ($failures faults)"
  exit 1
}
puts "check_handoff_liberty: PASS"
