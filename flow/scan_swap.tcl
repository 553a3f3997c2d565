set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan swap: port scan_en has no net"
}
set scan_enable [$scan_enable_port getNet]

# SWAP
# The kit's scan flops have the pins of their plain twins plus SCD and SCE, so each flop is
# rebuilt under its own name with the same nets, since swapMaster needs equal pin lists.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} {
    continue
  }
  if {[$inst isPlaced]} {
    error "scan swap: [$inst getName] is placed already; swap before placement"
  }
  set master [$db findMaster [dict get $scan_twin $plain]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$swapped == 0 || $left > 0} {
  error "scan swap: $swapped flops swapped, $left plain flops left"
}
puts "scan swap: $swapped flops now scan flops"
