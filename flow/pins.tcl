# Pins of wcp by edge and interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::die_width [expr { double([$die dx]) / $dbu }]
set ::die_height [expr { double([$die dy]) / $dbu }]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]

# Same shares of the core as the macro placement
set corridor_x [expr { $core_x + round($core_width * 560.0 / 1470.0) }]
set corridor_center [expr { $corridor_x + 70.0 }]
set threshold_y [expr { $core_y + $core_height * 960.0 / 2060.0 }]
set front_end_y [expr { $core_y + $core_height * 1700.0 / 2060.0 }]
set east_column_y [expr { $core_y + $core_height * 440.0 / 2060.0 }]
set east_column_x [expr { $core_x + $core_width * 1315.0 / 1470.0 }]

proc pins_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  # Control bits first, then bus bits in order
  return [lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
    if { ($bit_a eq "") != ($bit_b eq "") } { return [expr { $bit_a eq "" ? -1 : 1 }] }
    if { $name_a ne $name_b } { return [string compare $name_a $name_b] }
    if { $bit_a eq "" } { return 0 }
    return [expr { $bit_a - $bit_b }]
  }}} $names]
}

# Pins centred on a point of an edge, the layers taken in turn
set ::placed {}
proc pins_row { names edge center pitch layers } {
  global die_width die_height placed
  set count [llength $names]
  set start [expr { $center - ($count - 1) * $pitch / 2.0 }]
  set index 0
  foreach name $names {
    set along [expr { $start + $index * $pitch }]
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
    incr index
  }
}

# West: beamformer stream below the gain SRAM, core clock and reset at mid height
pins_row [pins_matching {^bf_}] west $front_end_y 5.04 Metal3

# The core clock enters on Metal5, since its trunk may use only Metal4 and
# Metal5 from the port on. Its track is a band centre (index 4j, never a
# reserved one) midway between two of the grid's Metal5 straps, which stand
# every 20.16 um from 13.44 um; the grid script checks the clearance.
set clock_y [expr { 13.44 + 10.08 + round(($threshold_y - 23.52) / 20.16) * 20.16 }]
place_pin -pin_name clk_core -layer Metal5 -location [list 0 $clock_y] -pin_size {0.72 0.20} -force_to_die_boundary
lappend ::placed clk_core
pins_row rst_core_n west [expr { $clock_y - 5.04 }] 5.04 Metal3

# East: record stream beside the packer
pins_row [pins_matching {^rec_}] east $east_column_y 5.04 Metal3

# South: AXI with its clock and reset under the east column, the foreign bus
# outputs at the foot of the corridor, test ports west of the tile cluster
pins_row [concat clk_axi rst_axi_n [pins_matching {^axi_}]] south $east_column_x 2.4 Metal2
pins_row [pins_matching {^fbus_out_}] south $corridor_center 0.96 {Metal2 Metal4}
pins_row [concat [pins_matching {^scan_}] test_mode] south [expr { $core_x + 45.0 }] 4.8 Metal2

# North: foreign bus inputs over the corridor, its clock and reset beside them
pins_row [pins_matching {^fbus_in_}] north $corridor_center 0.96 {Metal2 Metal4}
pins_row {clk_fbus fbus_rst_n} north [expr { $corridor_x - 12.0 }] 4.8 Metal2

set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getName] ni $::placed } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] } {
  utl::error FLW 911 "pins without a place: [join $missing { }]"
}
puts "pins: [llength $::placed] placed"
