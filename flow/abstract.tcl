# LEF abstract of the routed wcp, with the reserved Metal5 tracks free

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_db $::env(WCP_DB)
write_abstract_lef $::env(WCP_VIEWS)/wcp_bloated.lef

# The abstract closes all of Metal5 over the block, reserved tracks too, so
# its Metal5 obstructions are drawn again as the bands between them. A band
# keeps Metal5 spacing (0.21 um) from a minimum-width wire on each track.
source $::env(WCP_FLOW)/rules.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die xMax]) / $dbu }]
set height [expr { double([$die yMax]) / $dbu }]
set step [expr { $::rules_metal5_pitch * $::rules_reserved_every }]
set clearance [expr { $::rules_reserved_width / 2 + 0.21 }]
set bands {}
set low 0.0
for { set track [expr { $::rules_metal5_pitch * $::rules_reserved_phase }] } { $low < $height } \
    { set track [expr { $track + $step }] } {
  set high [expr { min($track - $clearance, $height) }]
  if { $high > $low } {
    lappend bands [format "      RECT 0 %.3f %.3f %.3f ;" $low $width $high]
  }
  set low [expr { $track + $clearance }]
}

set input [open $::env(WCP_VIEWS)/wcp_bloated.lef]
set output [open $::env(WCP_VIEWS)/wcp.lef w]
set layer ""
set in_obstruction 0
set replaced 0
while { [gets $input line] >= 0 } {
  set words [regexp -all -inline {\S+} $line]
  if { [lindex $words 0] eq "OBS" } {
    set in_obstruction 1
  } elseif { $in_obstruction && [lindex $words 0] eq "LAYER" } {
    set layer [lindex $words 1]
    if { $layer eq "Metal5" } {
      puts $output $line
      puts $output [join $bands \n]
      set replaced 1
      continue
    }
  } elseif { $in_obstruction && [lindex $words 0] eq "END" } {
    set in_obstruction 0
    set layer ""
  }
  if { $layer eq "Metal5" || ($in_obstruction && $layer eq "TopMetal2") } {
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $::env(WCP_VIEWS)/wcp_bloated.lef
if { !$replaced } {
  utl::error FLW 931 "the abstract has no Metal5 obstruction to redraw"
}
puts "views: abstract with [llength $bands] Metal5 bands between the reserved tracks"
