# SRAM placement of wcp from the data flow

set halo 20.0
set corridor_width 140.0
set reader_channel 200.0
set decimator_channel 150.0
set decimator_pair_gap 72.0
set ::site_width 0.48
set ::row_height 3.78

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]

# Macros by master and hierarchy
proc macro_hierarchy { inst } {
  return [split [$inst getName] {./}]
}

proc macro_lane { inst pattern } {
  foreach level [macro_hierarchy $inst] {
    if { [regexp "^${pattern}(\\d)\$" $level -> lane] } {
      return $lane
    }
  }
  return -1
}

set gain {}
set decimator {{} {}}
set tile {{} {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [string match RM_IHPSG13_1P_256x16_* $master] && "u_tvg" in [macro_hierarchy $inst] } {
    lappend gain $inst
  } elseif { [string match RM_IHPSG13_2P_256x32_* $master] && [macro_lane $inst u_lane] >= 0 } {
    lset decimator [macro_lane $inst u_lane] end+1 $inst
  } elseif { [string match RM_IHPSG13_1P_1024x32_* $master] && [macro_lane $inst u_tile] >= 0 } {
    lset tile [macro_lane $inst u_tile] end+1 $inst
  } else {
    utl::error FLW 901 "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
if { [llength $gain] != 1 } {
  utl::error FLW 902 "expected one gain SRAM in u_tvg, found [llength $gain]"
}
foreach lane {0 1} {
  if { [llength [lindex $decimator $lane]] != 2 || [llength [lindex $tile $lane]] != 2 } {
    utl::error FLW 903 "lane $lane: expected two decimator and two tile SRAMs"
  }
}

proc macro_sorted { insts } {
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $insts]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# Offsets from the core corner snap to sites and rows
set ::placements {}
proc macro_put { inst x y orientation } {
  global placements site_width row_height
  set x [expr { floor($x / $site_width + 1e-6) * $site_width }]
  set y [expr { floor($y / $row_height + 1e-6) * $row_height }]
  lappend placements [list $inst $x $y $orientation]
}

# Corridor for the foreign bus, at the plan's share of the core width
set corridor_x [expr { round($core_width * 560.0 / 1470.0) }]
set corridor_east [expr { $corridor_x + $corridor_width }]

# Tile cluster at the bottom: bank B flipped with pins up, bank A above with
# pins down, the reader in the channel between them.
foreach lane {0 1} {
  lassign [macro_sorted [lindex $tile $lane]] bank_a bank_b
  lassign [macro_size $bank_a] width height
  if { $lane == 0 } {
    set x [expr { $corridor_x - $halo - $width }]
  } else {
    set x [expr { $corridor_east + $halo }]
  }
  macro_put $bank_b $x 0.0 MX
  macro_put $bank_a $x [expr { $height + $reader_channel }] R0
  set tile_top [expr { 2 * $height + $reader_channel }]
}

# Decimator pairs flush with the east edge, lane 0 below lane 1, each pair
# around its logic channel. The stack starts at the plan's share of the height.
set decimator_y [expr { $core_height * 1040.0 / 2060.0 }]
foreach lane {0 1} {
  lassign [macro_sorted [lindex $decimator $lane]] lower upper
  lassign [macro_size $lower] width height
  set x [expr { $core_width - $width }]
  macro_put $lower $x $decimator_y MX
  macro_put $upper $x [expr { $decimator_y + $height + $decimator_channel }] R0
  set decimator_y [expr { $decimator_y + 2 * $height + $decimator_channel + $decimator_pair_gap }]
}
set decimator_top [expr { $decimator_y - $decimator_pair_gap }]

# Gain SRAM in the north-west corner, pins down toward the front end
set inst [lindex $gain 0]
lassign [macro_size $inst] width height
macro_put $inst 0.0 [expr { $core_height - $height }] R0

foreach placement $::placements {
  lassign $placement inst x y orientation
  place_macro -macro_name [$inst getName] -location [list [expr { $core_x + $x }] [expr { $core_y + $y }]] \
    -orientation $orientation -exact
}

# Checks and table
set failures 0
set boxes {}
puts [format "%-40s %-34s %6s %9s %9s %9s %9s" Instance Master Orient x y x2 y2]
foreach placement $::placements {
  set inst [lindex $placement 0]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set x1 [expr { double([$box xMin]) / $dbu }]
  set y1 [expr { double([$box yMin]) / $dbu }]
  set x2 [expr { double([$box xMax]) / $dbu }]
  set y2 [expr { double([$box yMax]) / $dbu }]
  puts [format "%-40s %-34s %6s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [string map {R0 N MX FS} $orientation] $x1 $y1 $x2 $y2]
  if { $orientation ni {R0 MX} } {
    utl::warn FLW 904 "[$inst getName]: orientation $orientation"
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
         || [$box yMax] > [$core yMax] } {
    utl::warn FLW 905 "[$inst getName] is not inside the core"
    incr failures
  }
  if { [$box xMin] % 5 || [$box yMin] % 5 } {
    utl::warn FLW 906 "[$inst getName] is off the manufacturing grid"
    incr failures
  }
  if { $x2 > $core_x + $corridor_x && $x1 < $core_x + $corridor_east } {
    utl::warn FLW 907 "[$inst getName] is in the foreign bus corridor"
    incr failures
  }
  foreach other $boxes {
    lassign $other name ox1 oy1 ox2 oy2
    if { $x1 < $ox2 + 2 * $halo && $ox1 < $x2 + 2 * $halo && $y1 < $oy2 + 2 * $halo \
           && $oy1 < $y2 + 2 * $halo } {
      utl::warn FLW 908 "[$inst getName] and $name are closer than their halos"
      incr failures
    }
  }
  lappend boxes [list [$inst getName] $x1 $y1 $x2 $y2]
}
puts [format "macros: corridor x %.1f to %.1f um, tile cluster top %.1f um, decimator top %.1f um" \
  [expr { $core_x + $corridor_x }] [expr { $core_x + $corridor_east }] [expr { $core_y + $tile_top }] \
  [expr { $core_y + $decimator_top }]]
if { $failures } {
  utl::error FLW 909 "macro placement: $failures failed checks"
}

# Rows stay a halo away from every macro
cut_rows -halo_width_x $halo -halo_width_y $halo
