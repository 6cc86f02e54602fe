# Hand-off constraints of one mode at one corner, from the routed database

set mode $::env(WCP_MODE)
set corner $::env(WCP_CORNER)
foreach lib $::env(WCP_LIBS) {
  read_liberty $lib
}
read_db $::env(WCP_DB)
read_spef $::env(WCP_VIEWS)/wcp_$corner.spef

# The constraints measure the port budgets from the mean clock arrival at
# this corner, so they are read with the tree built and the wires loaded.
set ::clock_tree_built 1
read_sdc $::env(WCP_ROOT)/constraints/wcp_$mode.sdc

# Slack as the database gives it, for the check on the views
foreach side {max min} label {setup hold} {
  report_checks -path_delay $side -format slack_only -digits 4 > $::env(WCP_LOGS)/database_${mode}_${corner}_$label.txt
}

set written $::env(WCP_LOGS)/written_${mode}_$corner.sdc
write_sdc -digits 6 $written

set input [open $written]
set body [read $input]
close $input
set output [open $::env(WCP_VIEWS)/wcp_${mode}_$corner.sdc w]
puts $output "# wcp, $mode mode, corner $corner"
puts $output "# Port delays count from a register clock pin that sits at the mean clock"
puts $output "# arrival of this corner, so each corner has its own file."
puts -nonewline $output $body
close $output
