# Picture of a placed or routed wcp with the spare cells highlighted and the
# nets, fill and routing hidden (runs/wcp_sp4_spares.png). Environment:
# PLATFORM_DIR, ADDITIONAL_LEFS, WCP_DEF and WCP_PICTURE, as for flow/picture.tcl.

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(WCP_DEF)
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  select -type Inst -name "spare_*" -highlight 0
  save_image -resolution 4.5 $::env(WCP_PICTURE)
} false
