# Picture of a placed or routed wcp, with the power grid and fill hidden so
# that cells, macros and channels show

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(WCP_DEF)

# The display controls work only inside the viewer, which is opened for the
# picture and closed again
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $::env(WCP_ROUTING)
  gui::set_display_controls "Layers/Metal4" visible false
  gui::set_display_controls "Layers/Metal5" visible false
  save_image -resolution $::env(WCP_RESOLUTION) $::env(WCP_PICTURE)
} false
