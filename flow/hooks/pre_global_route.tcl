# Layer capacities are set again here, since they do not travel in the
# database from the floorplan.
source $::env(WCP_FLOW)/hooks/fastroute.tcl

source $::env(WCP_FLOW)/rules.tcl
rules_pad_dense_masters
set ::wcp_trunk_nets [rules_clock_trunk_layers]

# Router settings beyond OpenROAD's own commands
if { [info exists ::env(WCP_ROUTER_HOOK)] } {
  source $::env(WCP_ROUTER_HOOK)
}
