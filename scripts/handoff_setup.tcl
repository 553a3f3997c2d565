set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design_top [expr {[info exists ::env(CIRE_TOP)] ? $::env(CIRE_TOP) : "cire"}]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# CORNERS
# The kit's extraction rules are nominal only. Its max and min rule sets lie 12% above and
# below their own nominal set in capacitance on this layout, so the slow and fast views
# scale the nominal capacitance by that much, as sign-off does.
set corners {
  slow    {cells slow_1p08V_125C macros slow_1p08V_125C capacitance 1.12}
  typical {cells typ_1p20V_25C   macros typ_1p20V_25C   capacitance 1}
  fast    {cells fast_1p32V_m40C macros fast_1p32V_m55C capacitance 0.88}
}
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

proc corner_setting {corner key} {
  if {![dict exists $::corners $corner]} {
    error "hand-off: unknown corner $corner, expected one of [dict keys $::corners]"
  }
  return [dict get $::corners $corner $key]
}

proc read_corner_liberty {corner args} {
  set cells [corner_setting $corner cells]
  read_liberty {*}$args $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach macro $::macros {
    read_liberty {*}$args $::kit/sg13g2_sram/lib/${macro}_[corner_setting $corner macros].lib
  }
}

proc read_kit_lef {} {
  read_lef $::kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $::kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $::macros {
    read_lef $::kit/sg13g2_sram/lef/$macro.lef
  }
}

# DATABASE
# The views are written from the layout database. The checks of the views read the
# written netlist and parasitics instead, and name no database.
if {![info exists ::env(CIRE_DB)]} {
  return
}
read_db $::env(CIRE_DB)
set block [ord::get_db_block]

proc routed_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# The clock tree is built once no register, clock gate or macro hangs on a clock port's
# net directly.
proc clock_tree_built {} {
  foreach port {clk_core hclk} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {![string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}
