# Die and core of wcp, sized from the synthesized netlist

set utilization 0.52
set aspect 1.4
set site_width 0.48
set row_height 3.78
# Margins in whole sites and rows, so that the core corner sits on the site,
# row and Metal5 track grids
set margin_x 10.08
set margin_y 11.34

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(WCP_NETLIST)
link_design $::env(DESIGN_NAME)

# Cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macros
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}

# Core at the starting utilization, 1.4 tall to 1 wide
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set width [expr { sqrt($core_area / $aspect) }]
set width [expr { round($width / $site_width) * $site_width }]
set height [expr { round($width * $aspect / $row_height) * $row_height }]
set die_width [expr { $width + 2 * $margin_x }]
set die_height [expr { $height + 2 * $margin_y }]
set actual [expr { ($cell_area + $macro_area) / ($width * $height) }]

puts [format "floorplan: %d cells %.0f um2, %d macros %.0f um2" $cells $cell_area $macros $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]
puts [format "floorplan: utilization %.1f%%, core height to width %.3f" [expr { 100 * $actual }] \
  [expr { $height / $width }]]

set out [open $::env(WCP_FLOORPLAN_MK) w]
puts $out "export DIE_AREA = 0 0 [format %.2f $die_width] [format %.2f $die_height]"
puts $out "export CORE_AREA = $margin_x $margin_y [format %.2f [expr { $margin_x + $width }]]\
 [format %.2f [expr { $margin_y + $height }]]"
puts $out "export WCP_CELL_AREA = [format %.1f $cell_area]"
puts $out "export WCP_MACRO_AREA = [format %.1f $macro_area]"
close $out
