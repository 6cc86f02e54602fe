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

# Read the abstract back: supplies on TopMetal1 alone, no obstruction on
# TopMetal2 and none over a reserved Metal5 track
read_lef -library $::env(WCP_VIEWS)/wcp.lef
set master [[ord::get_db] findMaster wcp]
if { $master eq "NULL" } {
  utl::error FLW 932 "wcp.lef has no macro wcp"
}
set ldbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set supplies {}
foreach term [$master getMTerms] {
  if { [$term getSigType] ni {POWER GROUND} } {
    continue
  }
  set layers {}
  set count 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr count
    }
  }
  set layers [lsort -unique $layers]
  if { $layers ne "TopMetal1" } {
    utl::error FLW 933 "supply pin [$term getName] lies on $layers, not on TopMetal1 alone"
  }
  lappend supplies [$term getName]
  puts "views: abstract supply [$term getName] [$term getSigType]: $count shapes on $layers"
}
if { [lsort $supplies] ne {VDD VSS} } {
  utl::error FLW 934 "the abstract's supply pins are {$supplies}, not VDD and VSS"
}
set half [expr { $::rules_reserved_width / 2 }]
set covered 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { $layer eq "TopMetal2" } {
    utl::error FLW 935 "the abstract obstructs TopMetal2"
  }
  if { $layer ne "Metal5" } {
    continue
  }
  set low [expr { double([$box yMin]) / $ldbu }]
  set high [expr { double([$box yMax]) / $ldbu }]
  set first [expr { int(ceil(($low - $half) / $::rules_metal5_pitch - 1e-6)) }]
  for { set track $first } { $track * $::rules_metal5_pitch - $half < $high } { incr track } {
    if { $track % $::rules_reserved_every == $::rules_reserved_phase } {
      incr covered
    }
  }
}
if { $covered } {
  utl::error FLW 936 "$covered Metal5 obstructions of the abstract cover a reserved track"
}
puts "views: abstract read back with [llength [$master getMTerms]] pins, no obstruction on a reserved track or TopMetal2"
