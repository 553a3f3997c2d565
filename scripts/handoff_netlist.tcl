source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

# Fill cells have no pins and no function, so they stay in the layout views only.
set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(CIRE_VIEW)

# SCAN CHAINS
# Each chain is traced in the netlist itself, from its scan_in port through buffers, delay
# cells and inverters to a scan flop's SCD pin, and on from that flop's Q, until a scan_out
# port is reached.
set chain_count 16

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# {kind object inverted}: the scan data pins and scan ports that a net reaches
proc scan_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inverted]
        continue
      }
      set inputs 0
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend outputs [$pin getNet]
        }
      }
      if {$inputs != 1 || [llength $outputs] != 1} {
        continue
      }
      set flip [string match *inv* [[$inst getMaster] getName]]
      lappend queue [list [lindex $outputs 0] [expr {$inverted ^ $flip}]]
    }
  }
  return $found
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "hand-off: scan_in\[$chain\] has no net"
  }
  set net [$scan_in getNet]
  set names {}
  set clock ""
  while 1 {
    set sinks [scan_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $flops] + [llength $ports] != 1} {
      error "hand-off: chain $chain after [llength $names] flops reaches [llength $flops] scan pins and [llength $ports] ports"
    }
    lassign [lindex $sinks 0] kind object inverted
    if {$inverted} {
      error "hand-off: chain $chain inverts its data after [llength $names] flops"
    }
    if {$kind eq "port"} {
      set scan_out $object
      break
    }
    lappend names [plain_name $object]
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "hand-off: [plain_name $object] has no Q net"
    }
  }
  if {$scan_out ne "scan_out\[$chain\]"} {
    error "hand-off: chain $chain ends at $scan_out"
  }
  dict set chains $chain [list scan_in\[$chain\] $scan_out $names]
}

# The layout's own chain description names the clock of each chain and must list the same
# flops in the same order.
set file [open $::env(CIRE_CHAINS)]
set layout {}
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] chain clock position name
  dict lappend layout $chain $name
  dict set chain_clock $chain $clock
}
close $file
dict for {chain entry} $chains {
  set names [lindex $entry 2]
  if {![dict exists $layout $chain] || [dict get $layout $chain] ne $names} {
    set listed [expr {[dict exists $layout $chain] ? [dict get $layout $chain] : {}}]
    for {set at 0} {[lindex $listed $at] eq [lindex $names $at]} {incr at} {}
    error "hand-off: chain $chain of the netlist leaves the layout's description at position $at ([lindex $names $at] against [lindex $listed $at])"
  }
}

# ORDER FILE
set file [open $::env(CIRE_ORDER) w]
puts $file "# Scan chains of $design_top, traced in the hand-off netlist."
puts $file "# chain\tlength\tscan_in\tscan_out\tclock"
dict for {chain entry} $chains {
  lassign $entry scan_in scan_out names
  puts $file "chain\t$chain\t[llength $names]\t$scan_in\t$scan_out\t[dict get $chain_clock $chain]"
}
puts $file "# Flop order, position 0 next to scan_in. Each rising clock edge in shift moves the"
puts $file "# data one position towards scan_out."
puts $file "# chain\tposition\tinstance"
dict for {chain entry} $chains {
  set position 0
  foreach name [lindex $entry 2] {
    puts $file "$chain\t$position\t$name"
    incr position
  }
}
close $file

dict for {chain entry} $chains {
  puts "hand-off: chain $chain ([dict get $chain_clock $chain]) holds [llength [lindex $entry 2]] flops"
}
