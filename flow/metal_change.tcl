# Error interrupt of release 2.1 in the metal and via layers of release 2.0: spare cells
# are wired in where the logic needs them, and only the nets that change are routed.
# Every other net is held as special wiring while the router runs, so that nothing else
# moves, and the changed nets' wiring is spliced into the release 2.0 DEF afterwards.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build_dir $::env(CIRE_BUILD)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# LIBRARIES AND THE RELEASE 2.0 LAYOUT
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(CIRE_BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# THE CHANGE
# One row for each spare cell: its role, its cell, the instances whose centre it is
# chosen near, and its pins. A net is named by a pin of the release 2.0 netlist (pin), is
# new (new), is a leaf of a clock tree or a branch of a reset tree chosen near the cell
# with room for the given number of loads (clock, reset), or is that of another role's
# pin (same). The registers keep the RTL's names on their output nets.
set sticky {u_regs.sticky\[0\]$_DFF_PP0_ u_regs.sticky\[1\]$_DFF_PP0_ u_regs.sticky\[2\]$_DFF_PP0_
  u_regs.sticky\[3\]$_DFF_PP0_ u_regs.sticky\[4\]$_DFF_PP0_}
set read_select _109740_
# The crossing's three flops stand together halfway between STATUS and the IRQ register,
# so that the wire into the synchronizer is short and the long runs are timed paths.
set crossing [list [lindex $sticky 0] {u_ahb.irq$_DFF_PN0_}]
set cells [list \
  [list error_or_low sg13g2_nor2_1 $sticky [list \
    A [list pin [lindex $sticky 0] Q] B [list pin [lindex $sticky 1] Q] Y {new u_regs.error_or_low_n}]] \
  [list error_or_mid sg13g2_nor2_1 $sticky [list \
    A [list pin [lindex $sticky 2] Q] B [list pin [lindex $sticky 3] Q] Y {new u_regs.error_or_mid_n}]] \
  [list error_or_four sg13g2_nand2_1 $sticky { \
    A {new u_regs.error_or_low_n} B {new u_regs.error_or_mid_n} Y {new u_regs.error_or_four}}] \
  [list error_or_n sg13g2_nor2_1 $sticky [list \
    A {new u_regs.error_or_four} B [list pin [lindex $sticky 4] Q] Y {new u_regs.error_any_n}]] \
  [list error_or sg13g2_inv_2 $sticky { \
    A {new u_regs.error_any_n} Y {new u_regs.error_any}}] \
  [list error_meta sg13g2_sdfrbpq_1 $crossing { \
    D {new u_regs.error_flag} CLK {clock hclk 2} RESET_B {reset u_ahb.irq$_DFF_PN0_ 2} \
    Q {new u_ahb.u_error_sync.meta}}] \
  [list error_seen sg13g2_sdfrbpq_1 $crossing { \
    D {new u_ahb.u_error_sync.meta} CLK {same error_meta CLK} RESET_B {same error_meta RESET_B} \
    Q {new u_ahb.u_error_sync.q}}] \
  [list error_flag sg13g2_sdfrbpq_1 $crossing [list \
    D {new u_regs.error_any} CLK {clock clk_core} RESET_B [list reset [lindex $sticky 0]] \
    Q {new u_regs.error_flag}]] \
  [list wdata_hold sg13g2_mux2_1 {u_ahb.irq_wdata\[1\]$_DFFE_PN0P_} { \
    A0 {new u_ahb.irq_wdata\[2\]} A1 {pin input22537 X} S {pin u_ahb.irq_write_phase$_DFF_PN0_ Q} \
    X {new u_ahb.irq_wdata_next\[2\]}}] \
  [list wdata sg13g2_sdfrbpq_1 {u_ahb.irq_wdata\[1\]$_DFFE_PN0P_} { \
    D {new u_ahb.irq_wdata_next\[2\]} CLK {clock hclk} RESET_B {reset u_ahb.irq$_DFF_PN0_} \
    Q {new u_ahb.irq_wdata\[2\]}}] \
  [list enable_hold sg13g2_mux2_1 {u_ahb.irq_enable$_DFFE_PN0P_} { \
    A0 {new u_ahb.error_enable} A1 {new u_ahb.irq_wdata\[2\]} S {pin u_ahb.irq_apply$_DFF_PN0_ Q} \
    X {new u_ahb.error_enable_next}}] \
  [list enable sg13g2_sdfrbpq_1 {u_ahb.irq_enable$_DFFE_PN0P_} { \
    D {new u_ahb.error_enable_next} CLK {clock hclk} RESET_B {reset u_ahb.irq$_DFF_PN0_} \
    Q {new u_ahb.error_enable}}] \
  [list error_irq_n sg13g2_nand2_1 {u_ahb.irq$_DFF_PN0_} { \
    A {new u_ahb.error_enable} B {new u_ahb.u_error_sync.q} Y {new u_ahb.error_irq_n}}] \
  [list result_irq_n sg13g2_inv_2 {u_ahb.irq$_DFF_PN0_} { \
    A {pin u_ahb.irq$_DFF_PN0_ D} Y {new u_ahb.result_irq_n}}] \
  [list irq_or sg13g2_nand2_1 {u_ahb.irq$_DFF_PN0_} { \
    A {new u_ahb.result_irq_n} B {new u_ahb.error_irq_n} Y {new u_ahb.irq_next}}] \
  [list read_select sg13g2_nand2_1 [list $read_select] [list \
    A [list pin $read_select A1] B [list pin $read_select A2] Y {new u_ahb.irq_read}]] \
  [list read_enable_n sg13g2_nand2_1 [list $read_select] { \
    A {new u_ahb.irq_read} B {new u_ahb.error_enable_next} Y {new u_ahb.irq_read_enable_n}}] \
  [list read_enable sg13g2_inv_2 [list $read_select] { \
    A {new u_ahb.irq_read_enable_n} Y {new u_ahb.irq_read_enable}}] \
  [list read_error_n sg13g2_nand2_1 [list $read_select] { \
    A {new u_ahb.irq_read_enable} B {new u_ahb.u_error_sync.q} Y {new u_ahb.irq_read_error_n}}] \
  [list core_data2_n sg13g2_inv_2 {u_ahb.ahb_hrdata\[2\]$_DFF_PN0_} { \
    A {pin u_ahb.ahb_hrdata\[2\]$_DFF_PN0_ D} Y {new u_ahb.core_rdata_n\[2\]}}] \
  [list read_data2 sg13g2_nand2_1 {u_ahb.ahb_hrdata\[2\]$_DFF_PN0_} { \
    A {new u_ahb.core_rdata_n\[2\]} B {new u_ahb.irq_read_enable_n} Y {new u_ahb.rdata_next\[2\]}}] \
  [list core_data3_n sg13g2_inv_2 {u_ahb.ahb_hrdata\[3\]$_DFF_PN0_} { \
    A {pin u_ahb.ahb_hrdata\[3\]$_DFF_PN0_ D} Y {new u_ahb.core_rdata_n\[3\]}}] \
  [list read_data3 sg13g2_nand2_1 {u_ahb.ahb_hrdata\[3\]$_DFF_PN0_} { \
    A {new u_ahb.core_rdata_n\[3\]} B {new u_ahb.irq_read_error_n} Y {new u_ahb.rdata_next\[3\]}}] \
]

# Register inputs that move to the new logic
set moves {
  {u_ahb.irq$_DFF_PN0_ D {new u_ahb.irq_next}}
  {u_ahb.ahb_hrdata\[2\]$_DFF_PN0_ D {new u_ahb.rdata_next\[2\]}}
  {u_ahb.ahb_hrdata\[3\]$_DFF_PN0_ D {new u_ahb.rdata_next\[3\]}}
}

# NETS OF RELEASE 2.0
# Every named pin is read before the first edit.
proc pin_net {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal change: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "metal change: $inst_name/$pin_name is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set resolved {}
foreach cell $cells {
  foreach {pin ref} [lindex $cell 3] {
    if {[lindex $ref 0] eq "pin"} {
      dict set resolved $ref [pin_net [lindex $ref 1] [lindex $ref 2]]
    }
  }
}

# SPARE CELLS
# Each role takes the unused spare of its cell nearest to the centre of its instances.
# Release 2.0's wiring runs over the output pins of some spares, so that the router finds
# no way into them while that wiring is held. Those are passed over.
set shut_in {spare_north_deconvolution_12 spare_north_deconvolution_28}
set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getName] ni $::shut_in} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set chosen {}
foreach cell $cells {
  lassign $cell role master anchors
  set x 0
  set y 0
  foreach name $anchors {
    lassign [centre [$block findInst $name]] ax ay
    incr x $ax
    incr y $ay
  }
  set x [expr {$x / [llength $anchors]}]
  set y [expr {$y / [llength $anchors]}]
  set best ""
  foreach inst [dict get $free $master] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal change: no spare $master left for $role"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set chosen $role $best
}

# CLOCK LEAVES AND RESET BRANCHES
# A leaf is a net of the free tree (buffers only from the clock pin, no gate) that drives
# register clock pins alone. A reset branch is a net that the same buffer tree feeds as
# the named register's reset. Either takes at most the fanout limit.
proc buffer_output {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set output [buffer_output [$iterm getInst]]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc register_branches {nets pin_name} {
  set branches {}
  foreach net $nets {
    set fit 1
    set any 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq $pin_name && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set any 1
      } else {
        set fit 0
      }
    }
    if {$fit && $any} {
      lappend branches $net
    }
  }
  return $branches
}

proc nearest_branch {branches inst {room 1}} {
  lassign [centre $inst] x y
  set best ""
  foreach net $branches {
    if {[loads $net] + $room > $::max_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [centre [$iterm getInst]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "metal change: no branch with room near [$inst getName]"
  }
  return $best
}

set max_fanout 8
foreach clock {clk_core hclk} {
  dict set leaves $clock [register_branches [tree_nets [[$block findBTerm $clock] getNet]] CLK]
}

proc reset_branches {inst_name} {
  set net [pin_net $inst_name RESET_B]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [buffer_output [$driver getInst]] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [register_branches [tree_nets $net] RESET_B]
}

# EDITS
# The spare's own inputs leave their tie nets, which are routed again with the rest.
set touched {}
set created {}
proc net_of {ref inst} {
  switch [lindex $ref 0] {
    pin {
      return [dict get $::resolved $ref]
    }
    new {
      set name [lindex $ref 1]
      if {![dict exists $::created $name]} {
        if {[$::block findNet $name] ne "NULL"} {
          error "metal change: net $name exists already"
        }
        dict set ::created $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::created $name]
    }
    clock {
      return [nearest_branch [dict get $::leaves [lindex $ref 1]] $inst {*}[lrange $ref 2 end]]
    }
    reset {
      return [nearest_branch [reset_branches [lindex $ref 1]] $inst {*}[lrange $ref 2 end]]
    }
    same {
      return [[[dict get $::chosen [lindex $ref 1]] findITerm [lindex $ref 2]] getNet]
    }
  }
  error "metal change: unknown net reference $ref"
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

set report {}
foreach cell $cells {
  lassign $cell role master anchors pins
  set inst [dict get $chosen $role]
  foreach {pin ref} $pins {
    set net [net_of $ref $inst]
    reconnect [$inst findITerm $pin] $net
    if {[lindex $ref 0] in {clock reset same}} {
      lappend report [format "%s %s/%s joins %s (%d loads)" $role [$inst getName] $pin [$net getName] [loads $net]]
    }
  }
}
foreach move $moves {
  lassign $move inst_name pin ref
  reconnect [[$block findInst $inst_name] findITerm $pin] [net_of $ref NULL]
}

# FANOUT AND DRIVERS
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "metal change: net $name has $drivers drivers"
  }
  if {[loads $net] > $max_fanout} {
    error "metal change: net $name has [loads $net] loads"
  }
}

# HELD WIRING
# Every net that the change leaves alone becomes special wiring with its own shapes, so
# that the router treats it as fixed metal. The changed nets lose their old wiring.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal change: [dict size $touched] nets to route, $held held"

# ROUTING
# The changed nets stay on Metal1 to Metal4, below the reserved Metal5 tracks.
set_routing_layers -signal Metal2-Metal4
global_route -congestion_iterations 100 -verbose
detailed_route {*}$::env(CIRE_ROUTE_OPTIONS) -output_drc $build_dir/metal_change_drc.rpt -verbose 1

# RECORD
# Each spare with its place and the routed length of the net on each of its pins
proc routed_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double($::dbu)}]
}

set out [open $build_dir/metal_change.tsv w]
puts $out "role\tspare\tcell\tx_um\ty_um\tpins"
foreach cell $cells {
  lassign $cell role master anchors pins
  set inst [dict get $chosen $role]
  lassign [centre $inst] x y
  set wiring {}
  foreach {pin ref} $pins {
    set net [[$inst findITerm $pin] getNet]
    lappend wiring [format "%s=%s(%.1f um)" $pin [$net getName] [routed_um $net]]
  }
  puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" $role [$inst getName] $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $wiring " "]]
}
close $out
set out [open $build_dir/metal_change_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
set out [open $build_dir/metal_change_lengths.tsv w]
puts $out "net\tpins\tlength_um"
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  puts $out [format "%s\t%d\t%.1f" $name [llength [$net getITerms]] [routed_um $net]]
}
close $out
foreach line $report {
  puts "metal change: $line"
}

# The held wiring goes before the routed nets are written, since the splice takes only the
# changed nets and some held shapes cannot be written as special paths.
foreach net [$block getNets] {
  if {[$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
    $net clearSpecial
  }
}
write_def $build_dir/metal_change_routed.def

