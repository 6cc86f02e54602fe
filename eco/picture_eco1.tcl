# Pictures of the ECO 1 layout: the whole block, and the region that holds
# most of the ECO's cells, highlighted, with the wires hidden

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(WCP_DEF)

# New cells by their names: the patch's gates, tie cells, leaf and copy
# buffers, and the new registers
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if { [regexp {^(eco1_|u_ingress\.stall_|u_regs\.stall\$)} [$inst getName]] } {
    lappend names [$inst getName]
  }
}
puts "picture: [llength $names] ECO cells"

# The close-up is 220 x 180 um around the median of the new cells
set xs {}
set ys {}
foreach name $names {
  set box [[$block findInst $name] getBBox]
  lappend xs [expr { [$box xMin] / 1000.0 }]
  lappend ys [expr { [$box yMin] / 1000.0 }]
}
set x [lindex [lsort -real $xs] [expr { [llength $xs] / 2 }]]
set y [lindex [lsort -real $ys] [expr { [llength $ys] / 2 }]]
set area [list [expr { $x - 110 }] [expr { $y - 90 }] [expr { $x + 110 }] [expr { $y + 90 }]]

gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Layers/Metal4" visible false
  gui::set_display_controls "Layers/Metal5" visible false
  foreach name $names {
    select -type Inst -name $name -highlight 1
  }
  save_image -resolution 4.5 $::env(WCP_PICTURE)
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Layers/*" visible false
  save_image -area $area -resolution 0.2 $::env(WCP_ZOOM)
} false
