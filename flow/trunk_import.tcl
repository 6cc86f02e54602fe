# Routed wcp read back from the patched DEF, the nets taken up for the pin
# stacks routed again around the untouched trunks, then checked and saved

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(WCP_TRUNK)/trunk_patched.def
set block [ord::get_db_block]

set listing [open $::env(WCP_TRUNK)/trunk_reroute.txt]
set reroute [split [string trim [read $listing]] \n]
close $listing
if { [llength $reroute] } {
  set listing [open $::env(WCP_TRUNK)/trunk_pins.txt]
  set trunk {}
  foreach line [split [read $listing] \n] {
    if { [lindex $line 0] eq "NET" } {
      lappend trunk [$block findNet [lindex $line 1]]
    }
  }
  close $listing
  # Trunk nets taken up, for another trunk's pin stack or for a ruled net
  # within their own rule's spacing, are routed again as in the first
  # routing, on the trunk layers with their rule; every other trunk stays
  # as it is.
  set trunk_names [lmap net $trunk { $net getName }]
  set retraced [lmap name $reroute { expr { $name in $trunk_names ? $name : [continue] } }]
  set signals [lmap name $reroute { expr { $name in $trunk_names ? [continue] : $name } }]
  set kept [lmap name $trunk_names { expr { $name in $retraced ? [continue] : $name } }]
  set_dont_touch [get_nets $kept]

  # The router keeps a fixed wire's rule only against nets that it routes
  # with a rule of their own, so the nets taken up get the clock rule's
  # spacing. They keep it, since their wire is written with it.
  set spacings {}
  foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
      set layer [[$layer_rule getLayer] getName]
      set spacing [expr { double([$layer_rule getSpacing]) / [$block getDbUnitsPerMicron] }]
      if { ![dict exists $spacings $layer] || [dict get $spacings $layer] < $spacing } {
        dict set spacings $layer $spacing
      }
    }
  }
  if { ![dict size $spacings] } {
    utl::error FLW 972 "the patched layout has no non-default rule to take the spacing from"
  }
  # A later round reads the rule back with the layout
  if { [$block findNonDefaultRule trunk_neighbour] eq "NULL" } {
    create_ndr -name trunk_neighbour -spacing [dict filter $spacings key Metal*]
  }
  foreach name $signals {
    assign_ndr -ndr trunk_neighbour -net $name
  }
  # A trunk taken up that has no rule of its own keeps the same spacing
  # from the fixed trunks that have one
  foreach name $retraced {
    if { [[$block findNet $name] getNonDefaultRule] eq "NULL" } {
      assign_ndr -ndr trunk_neighbour -net $name
    }
  }

  # The router puts in antenna diodes as it routes, and the padding that
  # keeps them off the padded cells is lost with the DEF
  source $::env(WCP_FLOW)/rules.tcl
  rules_pad_dense_masters
  if { [llength $retraced] } {
    set_routing_layers -clock $::rules_trunk_layers
    set ::wcp_trunk_nets [lmap name $retraced { $block findNet $name }]
    source $::env(WCP_ROUTER_HOOK)
  }

  source $::env(WCP_FLOW)/hooks/fastroute.tcl
  global_route
  detailed_route -output_drc $::env(WCP_TRUNK)/reroute_drc.rpt -droute_end_iter 64 -verbose 1
  unset_dont_touch [get_nets $kept]
  puts "trunk: [llength $signals] nets routed again with [dict filter $spacings key Metal*] um of spacing"
  puts "trunk: [llength $retraced] trunk nets routed again on $::rules_trunk_layers"
}

# Rule check of the router, from the tools' layer
source $::env(WCP_ROUTER_CHECK)
if { $::router_violations } {
  utl::error FLW 971 "the patched layout has $::router_violations routing violations, see $::env(WCP_TRUNK)"
}
write_db $::env(WCP_TRUNK)/trunk_patched.odb
write_def $::env(WCP_TRUNK)/trunk_routed.def
