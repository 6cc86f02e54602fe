# Scratch routing of an ECO's changed nets, every other net held as special wiring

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

# Cells by name and master. The router can swap a fill cell for a diode,
# which leaves the count as it was.
proc eco_cells { } {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}
set cells [eco_cells]

# Router settings beyond OpenROAD's own commands
set ::eco_route_args {}
if { [info exists ::env(WCP_ROUTER_ECO_HOOK)] && $::env(WCP_ROUTER_ECO_HOOK) ne "" } {
  source $::env(WCP_ROUTER_ECO_HOOK)
}

# Antennas must be mended with metal alone, since the ECO adds no cell
global_route
detailed_route -output_drc $::env(WCP_ECO_WORK)/scratch_drc.rpt -droute_end_iter 64 -verbose 1 {*}$::eco_route_args
set other_cells {}
dict for { name master } [eco_cells] {
  if { ![dict exists $cells $name] || [dict get $cells $name] ne $master } {
    lappend other_cells "$name ($master)"
  }
}
if { [llength $other_cells] || [llength [$block getInsts]] != [dict size $cells] } {
  utl::error FLW 992 "the router changed the cells: [dict size $cells] before, [llength [$block getInsts]] after,\
[llength $other_cells] new or swapped ([join [lrange $other_cells 0 4] {, }])"
}
foreach name $changed {
  if { [[$block findNet $name] getWire] eq "NULL" } {
    utl::error FLW 993 "net $name has no wire after routing"
  }
}
write_def $::env(WCP_ECO_WORK)/scratch_routed.def
