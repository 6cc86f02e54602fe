# Hand-off timing views of wcp for one corner: Liberty model and SPEF.
# Each corner is written by a run of its own, since a model written with several
# corners loaded takes the slow corner's clock-to-output for all of them.

set corner $::env(WCP_CORNER)
foreach lib $::env(WCP_LIBS) {
  read_liberty $lib
}
read_db $::env(WCP_DB)
set ::clock_tree_built 1
read_sdc $::env(WCP_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(WCP_VIEWS)/wcp_$corner.spef
read_spef $::env(WCP_VIEWS)/wcp_$corner.spef

write_timing_model -library_name wcp_$corner $::env(WCP_VIEWS)/wcp_$corner.lib
