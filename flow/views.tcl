# Liberty model of wcp at one corner for one speed grade
# Each corner is written by a run of its own, since a model written with several
# corners loaded takes the slow corner's clock-to-output for all of them.

set corner $::env(WCP_CORNER)
set grade $::env(WCP_GRADE)
foreach lib $::env(WCP_LIBS) {
  read_liberty $lib
}
read_db $::env(WCP_DB)
read_spef $::env(WCP_VIEWS)/wcp_$corner.spef
read_sdc $::env(WCP_MODEL_SDC)

write_timing_model -library_name wcp_${grade}_$corner $::env(WCP_VIEWS)/wcp_${grade}_$corner.lib
