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

# Repair buffers of the repair after global routing that serve no limit
# That repair splits long nets of 7 or 8 loads again wherever an earlier
# removal joined them. The flow gives no hook between the repair and the
# incremental route behind it, so the removal is joined to the flow's own
# repair proc here. The ECO sources this hook too, and has no such proc.
if { [info procs ::repair_design_helper] ne "" && [info procs ::repair_design_flow] eq "" } {
  source $::env(WCP_FLOW)/unbuffer.tcl
  rename ::repair_design_helper ::repair_design_flow
  proc ::repair_design_helper { } {
    set existing [unbuffer_repair_names]
    repair_design_flow
    set added [unbuffer_repair_names $existing]
    if { [llength $added] } {
      # The trials run on placement estimates, as after placement. On global
      # routes the timer read a merged net's old wire until the next removal,
      # and a kept buffer then drove 0.32 pF against its 0.30 pF limit.
      estimate_parasitics -placement
      global_route -start_incremental
      unbuffer_repair_buffers $added 0.5 $::env(HOLD_SLACK_MARGIN)
      global_route -end_incremental
      estimate_parasitics -global_routing
    } else {
      puts "unbuffer: no repair buffers added"
    }
  }
}
