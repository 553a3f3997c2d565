set block [ord::get_db_block]
set core_chains 15
set host_chain 15

# Output pin of the instance or port that drives a net
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock port behind a register's clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list $driver $inverted]
    }
    if {$kind ne "pin"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
      set inverted [expr {!$inverted}]
    } else {
      return {}
    }
  }
  return {}
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed; stitch after global placement"
  }
  lassign [clock_port [$inst findITerm CLK]] port inverted
  if {$port ni {clk_core hclk} || $inverted} {
    error "scan stitch: [$inst getName] is not clocked by the rising edge of clk_core or hclk"
  }
  dict set flops [$inst getName] $inst
  dict lappend domain $port [$inst getName]
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage may feed only its second stage, so the second stage follows
# it in the chain and the pair is ordered as one element.
set follower {}
set second_stage {}
dict for {name inst} $flops {
  if {![string match *meta* $name]} {
    continue
  }
  set next {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops [[$iterm getInst] getName]]} {
      lappend next [[$iterm getInst] getName]
    }
  }
  if {[llength $next] != 1} {
    error "scan stitch: synchronizer stage $name feeds [llength $next] flops"
  }
  dict set follower $name [lindex $next 0]
  dict set second_stage [lindex $next 0] 1
}

# Element at its first flop's place: {x y names}
proc elements {names} {
  upvar flops flops follower follower second_stage second_stage
  set found {}
  foreach name $names {
    if {[dict exists $second_stage $name]} {
      continue
    }
    lassign [[dict get $flops $name] getLocation] x y
    set group [list $name]
    if {[dict exists $follower $name]} {
      lappend group [dict get $follower $name]
    }
    lappend found [list $x $y $group]
  }
  return $found
}

# Order of a strip: north along its west half, back south along its east half, so that the
# chain starts and ends at the south edge beside the scan pins.
proc strip_order {strip} {
  set by_x [lsort -integer -index 0 $strip]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set order {}
  foreach element [concat $west $east] {
    lappend order {*}[lindex $element 2]
  }
  return $order
}

# CHAINS
# The clk_core chains are cut into strips west to east. With scan_chain_balance set to
# flops, their lengths are within one flop of each other: where a synchronizer pair would
# overrun a strip by one flop, the next single flop to the east takes its place there.
# Otherwise each strip holds an equal share of the elements.
set core_elements [lsort -integer -index 0 [elements [dict get $domain clk_core]]]
set core_flops [llength [dict get $domain clk_core]]
set short_length [expr {$core_flops / $core_chains}]
set long_chains [expr {$core_flops % $core_chains}]
set position 0
for {set chain 0} {$chain < $core_chains && $::scan_chain_balance eq "elements"} {incr chain} {
  set first [expr {$chain * [llength $core_elements] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_elements] / $core_chains - 1}]
  dict set chains $chain [strip_order [lrange $core_elements $first $last]]
  dict set chain_clock $chain clk_core
  set position [expr {$last + 1}]
}
for {set chain 0} {$chain < $core_chains && $::scan_chain_balance eq "flops"} {incr chain} {
  set length [expr {$short_length + ($chain < $long_chains)}]
  set strip {}
  set held 0
  while {$held < $length} {
    if {$position >= [llength $core_elements]} {
      error "scan stitch: chain $chain ran out of flops at $held of $length"
    }
    set element [lindex $core_elements $position]
    set size [llength [lindex $element 2]]
    if {$held + $size > $length} {
      set single -1
      for {set index [expr {$position + 1}]} {$index < [llength $core_elements]} {incr index} {
        if {[llength [lindex $core_elements $index 2]] == 1} {
          set single $index
          break
        }
      }
      if {$single < 0} {
        error "scan stitch: no single flop left to even out chain $chain"
      }
      set element [lindex $core_elements $single]
      set core_elements [lreplace $core_elements $single $single]
      set core_elements [linsert $core_elements $position $element]
      set size 1
    }
    lappend strip $element
    incr held $size
    incr position
  }
  dict set chains $chain [strip_order $strip]
  dict set chain_clock $chain clk_core
}
if {$position != [llength $core_elements]} {
  error "scan stitch: [expr {[llength $core_elements] - $position}] clk_core elements left over"
}
dict set chains $host_chain [strip_order [elements [dict get $domain hclk]]]
dict set chain_clock $host_chain hclk

# STITCH
dict for {chain names} $chains {
  if {![llength $names]} {
    error "scan stitch: chain $chain is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: ports of chain $chain are missing"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach name $names {
    set inst [dict get $flops $name]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The RTL drives scan_out low until the chain exists, so its tie cell goes. Where the
  # flow has already buffered the port, the chain enters that buffer, so the port keeps it.
  set tied [$scan_out getNet]
  set port_buffer "NULL"
  if {$tied ne "NULL"} {
    foreach pin [$tied getITerms] {
      set cell [[$pin getInst] getMaster]
      if {[$pin isOutputSignal] && [string match sg13g2_buf* [$cell getName]]} {
        set port_buffer [$pin getInst]
      }
    }
  }
  if {$port_buffer ne "NULL"} {
    set tied [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $previous
  } elseif {$tied ne "NULL"} {
    $scan_out disconnect
  }
  if {$tied ne "NULL"} {
    set pins [$tied getITerms]
    if {[llength $pins] == 1 && [llength [$tied getBTerms]] == 0} {
      set inst [[lindex $pins 0] getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tied
      }
    }
  }
  if {$port_buffer eq "NULL"} {
    $scan_out connect $previous
  }
}

# CHAIN DESCRIPTION
if {[info exists ::env(SCAN_CHAINS)]} {
  set description [open $::env(SCAN_CHAINS) w]
  puts $description "# chain\tclock\tposition\tinstance"
  dict for {chain names} $chains {
    set position 0
    foreach name $names {
      puts $description "$chain\t[dict get $chain_clock $chain]\t$position\t[string map {\\ {}} $name]"
      incr position
    }
  }
  close $description
}

dict for {chain names} $chains {
  puts "scan stitch: chain $chain ([dict get $chain_clock $chain]) holds [llength $names] flops"
}
