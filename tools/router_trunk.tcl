# laypnr keeps a net's layer range in detailed routing too once it is set
# per net; set_routing_layers -clock reaches only global routing.
set_net_routing -layers $::rules_trunk_layers [lmap net $::wcp_trunk_nets { $net getName }]
puts "rules: detailed routing keeps [llength $::wcp_trunk_nets] clock trunk nets to $::rules_trunk_layers"
