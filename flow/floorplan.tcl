# Die and core of wcp against the synthesized netlist
#
# At RTL freeze (WCP_OUTLINE_OUT set) the core is sized from the frozen
# netlist at the starting utilization and written as the fixed outline.
# Otherwise the fixed outline of the flow settings is printed with the
# netlist's utilization over it, and floorplan.mk repeats that outline.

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
puts [format "floorplan: %d cells %.0f um2, %d macros %.0f um2" $cells $cell_area $macros $macro_area]

if { [info exists ::env(WCP_OUTLINE_OUT)] } {
  # Core at the starting utilization, 1.4 tall to 1 wide
  set core_area [expr { ($cell_area + $macro_area) / $utilization }]
  set width [expr { sqrt($core_area / $aspect) }]
  set width [expr { round($width / $site_width) * $site_width }]
  set height [expr { round($width * $aspect / $row_height) * $row_height }]
  set die [list 0 0 [format %.2f [expr { $width + 2 * $margin_x }]] [format %.2f [expr { $height + 2 * $margin_y }]]]
  set core [list $margin_x $margin_y [format %.2f [expr { $margin_x + $width }]] \
    [format %.2f [expr { $margin_y + $height }]]]
  set out [open $::env(WCP_OUTLINE_OUT) w]
  puts $out "# Fixed outline of wcp, written by flow/floorplan.tcl (make outline) from the"
  puts $out "# frozen netlist: [format {%d cells %.1f um2, %d macros %.1f um2} $cells $cell_area $macros $macro_area]"
  puts $out "export DIE_AREA = $die"
  puts $out "export CORE_AREA = $core"
  close $out
} else {
  set die $::env(DIE_AREA)
  set core $::env(CORE_AREA)
}

# The outline that the flow uses
lassign $core core_x1 core_y1 core_x2 core_y2
set width [expr { $core_x2 - $core_x1 }]
set height [expr { $core_y2 - $core_y1 }]
set actual [expr { ($cell_area + $macro_area) / ($width * $height) }]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um" $width $height \
  $core_x1 $core_y1 [lindex $die 2] [lindex $die 3]]
puts [format "floorplan: utilization %.2f%%, core height to width %.3f" [expr { 100 * $actual }] \
  [expr { $height / $width }]]

set out [open $::env(WCP_FLOORPLAN_MK) w]
puts $out "export DIE_AREA = $die"
puts $out "export CORE_AREA = $core"
puts $out "export WCP_CELL_AREA = [format %.1f $cell_area]"
puts $out "export WCP_MACRO_AREA = [format %.1f $macro_area]"
close $out
