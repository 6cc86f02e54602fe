# Spare cells for metal-only ECOs

# Module kinds: kind of spare, master and the tie that holds its inputs, in
# row order, with the ties between their loads. Each tie keeps one load
# free: a spare flop that an ECO takes needs its reset pin moved to 1.
set ::spare_modules {
  logic {
    nand2 sg13g2_nand2_1 lo
    a21oi sg13g2_a21oi_1 lo
    inv sg13g2_inv_1 lo
    inv sg13g2_inv_1 lo
    tielo sg13g2_tielo -
    tiehi sg13g2_tiehi -
    inv sg13g2_inv_1 hi
    nand2 sg13g2_nand2_1 hi
    nor2 sg13g2_nor2_1 hi
    nor2 sg13g2_nor2_1 hi
  }
  register {
    dff sg13g2_dfrbpq_1 lo
    dff sg13g2_dfrbpq_1 lo
    inv sg13g2_inv_1 lo
    tielo sg13g2_tielo -
    tiehi sg13g2_tiehi -
    nand2 sg13g2_nand2_1 hi
    nor2 sg13g2_nor2_1 hi
    clkinv sg13g2_inv_2 hi
    buf sg13g2_buf_2 hi
    dly sg13g2_dlygate4sd3_1 hi
  }
}
# Each tie stays within the kit's fanout limit, which sets the size of a
# module
set ::spare_tie_fanout 8
# A grid cell that holds fewer placed cells gets no module, so that the
# empty strips between macros stay empty
set ::spare_min_cells 20

# Padded masters, as the placement rules pad them
proc spare_padded_masters { } {
  set listing [open $::env(PLATFORM_DIR)/padded_masters.txt]
  set names [split [string trim [read $listing]] \n]
  close $listing
  return $names
}

# Width of a module in sites, padding included
proc spare_module_sites { kind site_width } {
  set padded [spare_padded_masters]
  set db [ord::get_db]
  set sites 0
  foreach {spare master tie} [dict get $::spare_modules $kind] {
    set width [expr { [[$db findMaster $master] getWidth] / $site_width }]
    if { $master in $padded } {
      incr width 2
    }
    incr sites $width
  }
  return $sites
}

# Boxes that no spare may touch: macros, their halos and hard placement
# blockages. The soft blockages over the channels between the decimator
# SRAMs only keep global placement out, and the channels hold logic that
# needs spares too.
proc spare_blocked_boxes { } {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set macros $boxes
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set halo 0
    foreach macro $macros {
      lassign $macro x1 y1 x2 y2
      if { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
        set halo 1
      }
    }
    if { $halo || ![$blockage isSoft] } {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Cells of the control units, and all placed cells, by grid cell
proc spare_cell_counts { units x0 y0 core_width core_height columns lines } {
  set control [dict create]
  set all [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr { min(max(($x - $x0) * $columns / $core_width, 0), $columns - 1) }]
    set line [expr { min(max(($y - $y0) * $lines / $core_height, 0), $lines - 1) }]
    set key "$column $line"
    dict incr all $key
    set name [$inst getName]
    foreach unit $units {
      if { [string match "$unit.*" $name] } {
        dict incr control $key
        break
      }
    }
  }
  return [list $control $all]
}

# Free run of sites nearest to a point: the row and the module's first site,
# or an empty list when none lies within reach
proc spare_find_place { rows blocked taken x y width reach_x reach_y site_width } {
  set best {}
  set best_cost ""
  foreach row $rows {
    lassign $row row_x1 row_y1 row_x2 row_y2 orient
    set dy [expr { abs(($row_y1 + $row_y2) / 2 - $y) }]
    if { $dy > $reach_y || $row_x2 - $row_x1 < $width + 2 * $site_width } {
      continue
    }
    # Intervals of the row already taken
    set intervals {}
    foreach box [concat $blocked [dict get $taken $row_y1]] {
      lassign $box x1 y1 x2 y2
      if { $y1 < $row_y2 && $y2 > $row_y1 } {
        lappend intervals [list $x1 $x2]
      }
    }
    # One site clear of the row's ends, on the site grid
    set low [expr { $row_x1 + $site_width }]
    set high [expr { $row_x2 - $site_width - $width }]
    set aim [expr { $row_x1 + round(double($x - $width / 2 - $row_x1) / $site_width) * $site_width }]
    set aim [expr { min(max($aim, $low), $high) }]
    set candidates [list $aim]
    foreach interval $intervals {
      lassign $interval x1 x2
      lappend candidates [expr { $row_x1 + (($x2 - $row_x1 + $site_width - 1) / $site_width) * $site_width }]
      lappend candidates [expr { $row_x1 + (($x1 - $width - $row_x1) / $site_width) * $site_width }]
    }
    foreach start $candidates {
      if { $start < $low || $start > $high } {
        continue
      }
      set cost [expr { abs($start + $width / 2 - $x) + $dy }]
      if { abs($start + $width / 2 - $x) > $reach_x || ($best_cost ne "" && $cost >= $best_cost) } {
        continue
      }
      set free 1
      foreach interval $intervals {
        lassign $interval x1 x2
        if { $x1 < $start + $width && $x2 > $start } {
          set free 0
          break
        }
      }
      if { $free } {
        set best [list $row_x1 $row_y1 $orient $start]
        set best_cost $cost
      }
    }
  }
  return $best
}

# One module at a row's site: cells side by side, padded masters with a free
# site on each side
proc spare_build_module { number kind x y orient site_width } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set padded [spare_padded_masters]
  set prefix [format "spare_%03d" $number]
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set counts [dict create]
  set cursor $x
  foreach {spare master_name tie} [dict get $::spare_modules $kind] {
    set master [$db findMaster $master_name]
    if { $spare in {tielo tiehi} } {
      set name ${prefix}_$spare
    } else {
      set name ${prefix}_${spare}_[expr { [dict exists $counts $spare] ? [dict get $counts $spare] : 0 }]
      dict incr counts $spare
    }
    set pad [expr { $master_name in $padded ? $site_width : 0 }]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [expr { $cursor + $pad }] $y
    $inst setPlacementStatus FIRM
    set cursor [expr { $cursor + $pad + [$master getWidth] + $pad }]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { $spare eq "tielo" } {
        $iterm connect $low
      } elseif { $spare eq "tiehi" } {
        $iterm connect $high
      } elseif { [$iterm isInputSignal] } {
        $iterm connect [expr { $tie eq "lo" ? $low : $high }]
      }
    }
  }
  foreach net [list $low $high] {
    if { [llength [$net getITerms]] - 1 > $::spare_tie_fanout } {
      utl::error FLW 990 "[$net getName] drives more than $::spare_tie_fanout pins"
    }
  }
}

proc spares_insert { pitch_um units dense_cells } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set core_width [expr { [$core xMax] - $x0 }]
  set core_height [expr { [$core yMax] - $y0 }]

  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      utl::error FLW 991 "[$inst getName] stands in the design before the spares"
    }
  }

  # Rows and the boxes between them
  set rows {}
  set site_width ""
  set row_height ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
  }
  if { ![llength $rows] } {
    utl::error FLW 992 "no rows for the spares"
  }
  set blocked [spare_blocked_boxes]
  set taken [dict create]
  foreach row $rows {
    dict set taken [lindex $row 1] {}
  }
  set widths [dict create]
  foreach kind [dict keys $::spare_modules] {
    dict set widths $kind [expr { [spare_module_sites $kind $site_width] * $site_width }]
  }

  # Grid fitted to the core
  # The pitch is rounded to a whole number of columns and lines over the
  # core, so that no column or line is a sliver at the core's edge. A dense
  # cell's quarter must still take the widest module and six sites for its
  # gaps.
  set columns [expr { max(1, round(double($core_width) / ($pitch_um * $dbu))) }]
  set lines [expr { max(1, round(double($core_height) / ($pitch_um * $dbu))) }]
  set widest [tcl::mathfunc::max {*}[dict values $widths]]
  if { $core_width / $columns / 2 < $widest + 6 * $site_width || $core_height / $lines / 2 < $row_height } {
    utl::error FLW 993 [format "a grid of %d by %d is too fine for a module %.2f um wide" \
      $columns $lines [expr { double($widest) / $dbu }]]
  }

  # Grid points, with four modules in each cell where the control units'
  # cells are dense
  lassign [spare_cell_counts $units $x0 $y0 $core_width $core_height $columns $lines] control all
  set points {}
  set dense 0
  set empty 0
  for { set j 0 } { $j < $lines } { incr j } {
    for { set i 0 } { $i < $columns } { incr i } {
      if { ![dict exists $all "$i $j"] || [dict get $all "$i $j"] < $::spare_min_cells } {
        incr empty
        continue
      }
      set members [expr { [dict exists $control "$i $j"] ? [dict get $control "$i $j"] : 0 }]
      if { $members >= $dense_cells } {
        incr dense
        foreach {di dj} {0 0 1 0 0 1 1 1} {
          lappend points [list [expr { $x0 + (4 * $i + 2 * $di + 1) * $core_width / (4 * $columns) }] \
            [expr { $y0 + (4 * $j + 2 * $dj + 1) * $core_height / (4 * $lines) }] \
            [expr { ($di + $dj) % 2 ? "register" : "logic" }] \
            [expr { $core_width / (4 * $columns) }] [expr { $core_height / (4 * $lines) }]]
        }
      } else {
        lappend points [list [expr { $x0 + (2 * $i + 1) * $core_width / (2 * $columns) }] \
          [expr { $y0 + (2 * $j + 1) * $core_height / (2 * $lines) }] \
          [expr { ($i + $j) % 2 ? "register" : "logic" }] \
          [expr { $core_width / (2 * $columns) }] [expr { $core_height / (2 * $lines) }]]
      }
    }
  }

  # Each point snapped to the nearest free run of sites within its own cell
  # (or quarter). A point under a macro or in full rows moves to the nearest
  # free run anywhere in the core, and the flow stops if there is none.
  set number 0
  set moved 0
  set furthest 0
  foreach point $points {
    lassign $point x y kind reach_x reach_y
    set width [dict get $widths $kind]
    set place [spare_find_place $rows $blocked $taken $x $y $width $reach_x $reach_y $site_width]
    set outside [expr { ![llength $place] }]
    if { $outside } {
      set place [spare_find_place $rows $blocked $taken $x $y $width $core_width $core_height $site_width]
    }
    if { ![llength $place] } {
      utl::error FLW 994 [format "no free run of sites in the core holds the %s module of the point at (%.2f, %.2f)" \
        $kind [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
    lassign $place row_x row_y orient start
    spare_build_module $number $kind $start $row_y $orient $site_width
    # Two sites between modules
    dict lappend taken $row_y [list [expr { $start - 2 * $site_width }] $row_y \
      [expr { $start + $width + 2 * $site_width }] [expr { $row_y + 1 }]]
    if { $outside } {
      set centre_x [expr { $start + $width / 2 }]
      set centre_y [expr { $row_y + $row_height / 2 }]
      set distance [expr { double(abs($centre_x - $x) + abs($centre_y - $y)) / $dbu }]
      puts [format "spares: %s module %03d moved %.1f um from (%.2f, %.2f) to (%.2f, %.2f), no free sites within its cell" \
        $kind $number $distance [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
        [expr { double($centre_x) / $dbu }] [expr { double($centre_y) / $dbu }]]
      incr moved
      set furthest [expr { max($furthest, $distance) }]
    }
    incr number
  }
  global_connect

  # Repair, tie sharing and buffer removal keep off the spares. The flops
  # stay free of dont_touch, which would stop the tree builder.
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
      incr cells
      if { ![$master isSequential] } {
        $inst setDoNotTouch 1
      }
    }
  }
  foreach net [$block getNets] {
    if { [string match spare_* [$net getName]] } {
      $net setDoNotTouch 1
    }
  }
  puts [format "spares: %d modules (%d by %d grid cells of %.2f by %.2f um, %d of them empty and %d dense, %d points moved, furthest %.1f um), %d cells, %.0f um2" \
    $number $columns $lines [expr { double($core_width) / $columns / $dbu }] [expr { double($core_height) / $lines / $dbu }] \
    $empty $dense $moved $furthest $cells $area]
}
