# laypnr routes the clock trunk nets first and lets them give way last
# (detailed_route -first_nets). The flow's detailed routing takes its whole
# argument list from DETAILED_ROUTE_ARGS once that is set, so the stock
# arguments are repeated here.
set ::env(DETAILED_ROUTE_ARGS) [concat -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 \
  -first_nets [list [lmap net $::wcp_trunk_nets { $net getName }]]]
puts "rules: detailed routing takes [llength $::wcp_trunk_nets] clock trunk nets first"
