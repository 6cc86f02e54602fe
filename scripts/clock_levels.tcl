# Clock tree cells and sinks of a wcp layout, for scripts/clock_levels.py

foreach name {CLOCK_DEF CLOCK_LEVELS_OUT} {
  if { ![info exists ::env($name)] } {
    puts "clock_levels: $name is not set"
    exit 1
  }
}
if { ![file exists $::env(CLOCK_DEF)] } {
  puts "clock_levels: missing $::env(CLOCK_DEF)"
  exit 1
}
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $root/build/kit/ihp-sg13g2
set out $::env(CLOCK_LEVELS_OUT)
file mkdir $out

set macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
  read_liberty $kit/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(CLOCK_DEF)
read_sdc $root/constraints/wcp_func.sdc

source $root/scripts/clock_tree_report.tcl
puts "clock_levels: tree written to $out"
