# Nominal parasitics of the routed wcp, from its DEF

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro $::env(WCP_MACROS) {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(WCP_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(WCP_LOGS)/wcp_nominal.spef
