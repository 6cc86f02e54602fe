# Utilization of wcp at the floorplan and on the final layout
#
# Cells and macros over the core, fill and decap cells left out. The
# floorplan figure takes the synthesized netlist's cells and the layout's
# spare cells over the layout's core, since the outline is fixed. Environment: UTILIZATION_DEF (else
# WCP_FINAL_DEF) and UTILIZATION_NETLIST, with defaults in the build folder.

set root [file dirname [file dirname [file normalize [info script]]]]
set kit $root/build/kit/ihp-sg13g2
set results $root/build/flow/results/ihp-sg13g2/wcp/eco
if { [info exists ::env(UTILIZATION_DEF)] } {
  set def_file $::env(UTILIZATION_DEF)
} elseif { [info exists ::env(WCP_FINAL_DEF)] } {
  set def_file $::env(WCP_FINAL_DEF)
} else {
  set def_file $results/6_final.def
}
set netlist [expr { [info exists ::env(UTILIZATION_NETLIST)] ? $::env(UTILIZATION_NETLIST) : "$root/build/synth/wcp.v" }]

# Starting utilization of the specification, met when it rounds to 52%
set start_target 52.0
set start_tolerance 0.5

foreach path [list $def_file $netlist] {
  if { ![file exists $path] } {
    puts "utilization: missing $path"
    exit 1
  }
}

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
  read_lef $kit/lef/$macro.lef
}
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
if { $core_area <= 0 } {
  puts "utilization: $def_file has no rows, so no core"
  exit 1
}

proc counted { master } {
  return [expr { ![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]] }]
}

proc master_area { master } {
  global dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Final layout, and the spare cells that the flow adds to the netlist
set cell_area 0.0
set macro_area 0.0
set cells 0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![counted $master] } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    set spare_area [expr { $spare_area + [master_area $master] }]
    incr spares
  }
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
  } else {
    set cell_area [expr { $cell_area + [master_area $master] }]
    incr cells
  }
}
set final [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

# Floorplan, from the instances of the synthesized netlist
set channel [open $netlist]
set text [read $channel]
close $channel
set start_cells 0
set start_cell_area 0.0
set start_macro_area 0.0
foreach {line master_name} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\(} $text] {
  if { $master_name in {module input output wire assign inout} } {
    continue
  }
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    puts "utilization: $netlist instantiates $master_name, which no LEF holds"
    exit 1
  }
  if { ![counted $master] } {
    continue
  }
  if { [$master isBlock] } {
    set start_macro_area [expr { $start_macro_area + [master_area $master] }]
  } else {
    set start_cell_area [expr { $start_cell_area + [master_area $master] }]
    incr start_cells
  }
}
if { $start_cells == 0 } {
  puts "utilization: no cells found in $netlist"
  exit 1
}
set netlist_start [expr { 100.0 * ($start_cell_area + $start_macro_area) / $core_area }]
set start [expr { 100.0 * ($start_cell_area + $spare_area + $start_macro_area) / $core_area }]

puts [format "FIGURE core_area_um2 %.0f" $core_area]
puts [format "FIGURE utilization_floorplan_pct %.2f" $start]
puts [format "FIGURE utilization_floorplan_netlist_pct %.2f" $netlist_start]
puts [format "FIGURE floorplan_cells %d" $start_cells]
puts [format "FIGURE floorplan_cell_area_um2 %.0f" $start_cell_area]
puts [format "FIGURE spare_cells %d" $spares]
puts [format "FIGURE spare_area_um2 %.0f" $spare_area]
puts [format "FIGURE floorplan_macro_area_um2 %.0f" $start_macro_area]
puts [format "FIGURE utilization_final_pct %.2f" $final]
puts [format "FIGURE final_cells %d" $cells]
puts [format "FIGURE final_cell_area_um2 %.0f" $cell_area]
puts [format "FIGURE final_macro_area_um2 %.0f" $macro_area]
puts "utilization: floorplan from $netlist and the layout's spare cells, final from $def_file"
if { abs($start - $start_target) > $start_tolerance } {
  puts [format "utilization: FAIL the floorplan is at %.2f%%, not the starting %.0f%%" $start $start_target]
  exit 1
}
puts "utilization: PASS"
