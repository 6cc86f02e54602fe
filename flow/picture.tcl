# Picture of the placed wcp

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(WCP_DEF)

save_image -resolution 4.0 $::env(WCP_PICTURE)
