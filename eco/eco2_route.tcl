# Scratch routing of ECO 2's changed nets, every other net held as special wiring

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(WCP_ECO_WORK)/scratch.def
set block [ord::get_db_block]

set listing [open $::env(WCP_ECO_WORK)/changed_nets.txt]
set changed [split [string trim [read $listing]] \n]
close $listing
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] == ([lsearch -exact $changed $name] >= 0) } {
    utl::error FLW 991 "net $name is [expr { [$net isSpecial] ? {special} : {regular} }] in the scratch layout"
  }
}

# Routing rules of the release flow: signals on Metal2 to Metal5 with the
# reserved Metal5 tracks obstructed, clock trunks on Metal4 and Metal5
source $::env(WCP_FLOW)/rules.tcl
rules_reserve_metal5
source $::env(WCP_FLOW)/hooks/fastroute.tcl
set_routing_layers -clock $::rules_trunk_layers
set cells [llength [$block getInsts]]

# Router settings beyond OpenROAD's own commands
set ::eco2_route_args {}
if { [info exists ::env(WCP_ROUTER_ECO_HOOK)] && $::env(WCP_ROUTER_ECO_HOOK) ne "" } {
  source $::env(WCP_ROUTER_ECO_HOOK)
}

# Antennas must be mended with metal alone, since the ECO adds no cell
global_route
detailed_route -output_drc $::env(WCP_ECO_WORK)/scratch_drc.rpt -droute_end_iter 64 -verbose 1 {*}$::eco2_route_args
if { [llength [$block getInsts]] != $cells } {
  utl::error FLW 992 "the router added [expr { [llength [$block getInsts]] - $cells }] cells"
}
foreach name $changed {
  if { [[$block findNet $name] getWire] eq "NULL" } {
    utl::error FLW 993 "net $name has no wire after routing"
  }
}
write_def $::env(WCP_ECO_WORK)/scratch_routed.def
