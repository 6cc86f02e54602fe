# Hand-off constraints of one mode at one corner for one speed grade

set mode $::env(WCP_MODE)
set corner $::env(WCP_CORNER)
set grade $::env(WCP_GRADE)
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro $::env(WCP_MACROS) {
  read_lef $kit/lef/$macro.lef
}
foreach lib $::env(WCP_LIBS) {
  read_liberty $lib
}
read_def $::env(WCP_DEF)
read_spef $::env(WCP_VIEWS)/wcp_$corner.spef

# The constraints measure the port budgets from the mean clock arrival at
# this corner, so they are read with the tree built and the wires loaded.
# CORE_PERIOD_NS comes from the environment.
set ::clock_tree_built 1
read_sdc $::env(WCP_ROOT)/constraints/wcp_$mode.sdc

# Slack as the layout gives it, for the check on the views
foreach side {max min} label {setup hold} {
  report_checks -path_delay $side -format slack_only -digits 4 > $::env(WCP_LOGS)/database_${mode}_${grade}_${corner}_$label.txt
}

set written $::env(WCP_LOGS)/written_${mode}_${grade}_$corner.sdc
write_sdc -digits 6 $written

set input [open $written]
set body [read $input]
close $input
set output [open $::env(WCP_VIEWS)/wcp_${mode}_${grade}_$corner.sdc w]
puts $output "# wcp, $mode mode, $grade MHz grade, corner $corner"
puts $output "# Port delays count from the register clock pin that sign-off takes as the"
puts $output "# mean clock arrival of this corner, so each corner has its own file."
puts -nonewline $output $body
close $output
