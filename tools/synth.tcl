# Arguments: top module, output folder, then the RTL files
set top [lindex $argv 0]
set out [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Clock gates come only from the RTL wrapper, scan flops only from the scan swap after the
# floorplan, and delay cells only from hold repair in layout.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
}
set_thread_count 4

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the equivalence proof and
# the sign-off register comparison pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$rtl_files
link_design
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}
read_sdc -read_dir /opt/signoff constraints/cire.sdc

# SYNTHESIS
file mkdir $out
synthesize -stages $out/stages
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
write_register_record -flat $out/registers.tsv

# CELLS BY UNIT
# Logic has no names after flattening, so each gate goes to the unit of the first register
# that a backward search from all registers at once reaches it from.
proc unit_of {name} {
  # A derivative level's top wraps the block in u_cire.
  regsub {^u_cire\.} $name {} name
  set first [lindex [split $name .] 0]
  if {$first eq $name} {
    return top
  }
  regsub -all {\[[0-9]+\]} $first {} first
  regsub {[0-9]+$} $first {} first
  return $first
}

set owner {}
set queue {}
foreach cell [all_registers -cells] {
  dict set owner [get_full_name $cell] [unit_of [get_full_name $cell]]
  lappend queue $cell
}
while {[llength $queue]} {
  set next {}
  foreach cell $queue {
    set unit [dict get $owner [get_full_name $cell]]
    set pins [$cell pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property $pin direction] ne "input" || [set net [$pin net]] eq "NULL" || $net eq ""} {
        continue
      }
      set loads [$net pin_iterator]
      while {[$loads has_next]} {
        set other [$loads next]
        if {![$other is_driver] || [$other is_top_level_port]} {
          continue
        }
        set source [$other instance]
        set source_name [get_full_name $source]
        if {![dict exists $owner $source_name]} {
          dict set owner $source_name $unit
          lappend next $source
        }
      }
      $loads finish
    }
    $pins finish
  }
  set queue $next
}

set count {}
set area {}
set registers {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "outputs"}]
  dict incr count $unit
  set before [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
  dict set area $unit [expr {$before + [get_property $cell area]}]
}
set flops 0
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    dict incr registers [dict get $owner [get_full_name $cell]]
    incr flops
  }
}
set report [open $out/units.rpt w]
puts $report [format "%-18s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $count]] {
  set unit_flops [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
  puts $report [format "%-18s %8d %8d %12.0f" $unit [dict get $count $unit] $unit_flops [dict get $area $unit]]
  incr total_cells [dict get $count $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $report [format "%-18s %8d %8d %12.0f" total $total_cells $flops $total_area]
close $report
