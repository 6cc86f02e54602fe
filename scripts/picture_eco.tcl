# Picture of a metal-only ECO on its routed layout: the changed nets
# highlighted in a window around the pins of the first (for ECO 2,
# runs/wcp_e3_eco2_change.png).
# Environment: PLATFORM_DIR, ADDITIONAL_LEFS, WCP_DEF, WCP_NETS (the changed
# nets, the new one first) and WCP_PICTURE.

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(WCP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Window around the pins of the first net named, with a margin; every net
# named is highlighted
set xs {}
set ys {}
foreach name [lrange $::env(WCP_NETS) 0 0] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    puts "picture_eco: no net $name"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr { 10 * $dbu }]
set window [list [expr { ([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu) }] \
  [expr { ([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu) }] \
  [expr { ([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu) }] \
  [expr { ([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu) }]]

gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  foreach name $::env(WCP_NETS) {
    select -type Net -name $name -highlight 1
  }
  gui::zoom_to {*}$window
  save_image -area $window -resolution 0.08 $::env(WCP_PICTURE)
} false
