# Pin stacks of the clock trunks ahead of detailed routing, with the trunk
# nets routed first so that no other net takes the track above a trunk pin
source $::env(WCP_FLOW)/rules.tcl
source $::env(WCP_FLOW)/trunk_stacks.tcl
set ::wcp_trunk_nets [rules_clock_trunk_nets]
trunk_draw_stacks $::wcp_trunk_nets

# Router settings beyond OpenROAD's own commands
if { [info exists ::env(WCP_ROUTER_DETAIL_HOOK)] } {
  source $::env(WCP_ROUTER_DETAIL_HOOK)
}
