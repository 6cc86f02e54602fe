# Clock trunk nets of the routed wcp, the Metal1 shapes of their pins and the
# macros' outlines, with the layout as DEF, for flow/trunk_patch.py

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(WCP_DB)
read_sdc $::env(WCP_SDC_FUNC)
source $::env(WCP_FLOW)/rules.tcl

set listing [open $::env(WCP_TRUNK)/trunk_pins.txt w]
set nets [rules_clock_trunk_nets]
foreach net $nets {
  puts $listing "NET [$net getName]"
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { [$layer getName] eq "Metal1" } {
        puts $listing "PIN [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      }
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $listing "MACRO [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $listing
puts "trunk: [llength $nets] clock trunk nets listed"
write_def $::env(WCP_TRUNK)/trunk_routed.def
