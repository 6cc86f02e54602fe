# Routing rule and connectivity check of the loaded layout, in laypnr's own
# commands; sets ::router_violations
detailed_route -check_only -output_drc $::env(WCP_TRUNK)/trunk_drc.rpt
set ::router_violations 0
if { [file exists $::env(WCP_TRUNK)/trunk_drc.rpt] } {
  set report [open $::env(WCP_TRUNK)/trunk_drc.rpt]
  set ::router_violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
set opens [check_wiring]
puts "trunk: router check $::router_violations violations, $opens wiring faults"
incr ::router_violations $opens
