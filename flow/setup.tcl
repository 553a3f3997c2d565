set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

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

define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

proc read_stage {name} {
  read_db $::build_dir/$name.odb
  read_sdc $::env(CIRE_SDC)
  source $::platform/setRC.tcl
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
