# Layer capacities are set again here, since they do not travel in the
# database from the floorplan. Metal2 then gets more room than the placer
# saw: the lower decimator SRAMs stand at the core's east edge, and the read
# data of lane 0 reaches its registers below them through the strip outside
# the core, on Metal2 and Metal4 alone.
source $::env(WCP_FLOW)/hooks/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.45

source $::env(WCP_FLOW)/rules.tcl
rules_pad_dense_masters
set ::wcp_trunk_nets [rules_clock_trunk_layers]

# Router settings beyond OpenROAD's own commands
if { [info exists ::env(WCP_ROUTER_HOOK)] } {
  source $::env(WCP_ROUTER_HOOK)
}
