set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Each level overrides the settings in which it differs from the shared ones.
set design_top [expr {[info exists ::env(CIRE_TOP)] ? $::env(CIRE_TOP) : "cire"}]
set pin_table_file pins.tsv
source $flow_dir/settings_$design_top.tcl

set build_dir  $::env(CIRE_BUILD)
set rules_dir  $build_dir/rules
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir   $kit/sg13g2_stdcell
set sram_dir   $kit/sg13g2_sram
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros     {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set_thread_count 4

# LIBRARIES
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram_dir/lef/$macro.lef
}

# The kit has fast SRAM views at -55 C only, so the fast corner pairs them with the cells'
# -40 C view (both at 1.32 V). Hold is repaired at both corners.
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

# Port delays count from the mean clock arrival once the tree stands, so the SDC is told
# whether the stage it is read into has one.
proc read_stage {name} {
  read_db $::build_dir/$name.odb
  set ::clock_tree_built [expr {$name ni {floorplan pdn place}}]
  read_sdc $::env(CIRE_SDC)
  source $::platform/setRC.tcl
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Clock nets that reach no register or macro clock pin, traced from the clock sources
# through buffers, inverters and gates
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set leaf_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set leaf_pins [sta::sta_to_db_pin $pin] 1
  }
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set seen {}
  set trunk {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $leaf_pins $iterm] || [[$inst getMaster] isBlock]} {
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {!$leaf} {
      lappend trunk $net
    }
  }
  return $trunk
}
