# Facts of the layout database for the compliance report
#
# Environment: COMPLIANCE_DEF (a DEF, or an .odb that carries its own
# LEFs), COMPLIANCE_LEFS (tech LEF first), COMPLIANCE_LIBS, COMPLIANCE_OUT.
# Writes shapes.tsv and facts.txt there.

foreach name {COMPLIANCE_DEF COMPLIANCE_LEFS COMPLIANCE_LIBS COMPLIANCE_OUT} {
  if { ![info exists ::env($name)] } {
    puts "compliance_db: $name is not set"
    exit 1
  }
}

if { [file extension $::env(COMPLIANCE_DEF)] eq ".odb" } {
  read_db $::env(COMPLIANCE_DEF)
} else {
  foreach lef $::env(COMPLIANCE_LEFS) {
    read_lef $lef
  }
  read_def $::env(COMPLIANCE_DEF)
}
foreach lib $::env(COMPLIANCE_LIBS) {
  read_liberty $lib
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set checked_layers {Metal5 TopMetal2}
file mkdir $::env(COMPLIANCE_OUT)
set shapes [open $::env(COMPLIANCE_OUT)/shapes.tsv w]
set facts [open $::env(COMPLIANCE_OUT)/facts.txt w]
puts $facts "DBU $dbu"
puts $facts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

proc put_shape { kind owner layer x1 y1 x2 y2 } {
  global shapes checked_layers
  if { $layer in $checked_layers } {
    puts $shapes "$kind\t$owner\t$layer\t$x1\t$y1\t$x2\t$y2"
  }
}

# Layer boxes of a via placed at x, y
proc put_via { kind owner via x y } {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" } {
      put_shape $kind $owner [$layer getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]
    }
  }
}

# Signal and clock wiring
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set name [$net getName]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        put_via via $name $via [$point getX] [$point getY]
        continue
      }
      set layer [[$shape getTechLayer] getName]
      put_shape wire $name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# Power grid
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        put_via grid_via [$net getName] $via $x $y
      } else {
        put_shape grid [$net getName] [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# Block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_shape pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Metal fill
foreach fill [$block getFills] {
  set rect [$fill getRect]
  put_shape fill - [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Routing obstructions are the rules' own reservation and draw nothing, so
# they are only counted.
set blockages 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] in $checked_layers } {
    incr blockages
  }
}
puts $facts "OBSTRUCTIONS_CHECKED_LAYERS $blockages"

# Cell and macro geometry on the checked layers, from each master's LEF
set masters_with_shapes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [dict exists $masters_with_shapes $master_name] && ![dict get $masters_with_shapes $master_name] } {
    continue
  }
  set boxes {}
  foreach box [$master getObstructions] {
    lappend boxes $box
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
      }
    }
  }
  set count 0
  set transform [$inst getTransform]
  foreach box $boxes {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || [$layer getName] ni $checked_layers } {
      continue
    }
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    put_shape master [$inst getName] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    incr count
  }
  dict set masters_with_shapes $master_name $count
}
dict for {master_name count} $masters_with_shapes {
  if { $count } {
    puts $facts "MASTER_ON_CHECKED_LAYERS $master_name"
  }
}
close $shapes

# Cell pin nearest to a point, for the listing
proc nearest_pin { pins x y } {
  set best "-"
  set best_distance ""
  foreach pin $pins {
    foreach box [lindex $pin 1] {
      lassign $box x1 y1 x2 y2
      set dx [expr { max($x1 - $x, 0, $x - $x2) }]
      set dy [expr { max($y1 - $y, 0, $y - $y2) }]
      set distance [expr { $dx + $dy }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best [lindex $pin 0]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Core clock trunk
# Sinks are the register, latch and SRAM clock pins that the timer knows.
# The trace passes through every other cell, clock gates included, and a
# net that reaches no sink is a trunk net.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set port [$block findBTerm clk_core]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  puts "compliance_db: no clk_core port net"
  exit 1
}
set queue [list [$port getNet]]
set seen [dict create]
set trunk {}
set leaf_nets 0
while { [llength $queue] } {
  set queue [lassign $queue net]
  set name [$net getName]
  if { [dict exists $seen $name] } {
    continue
  }
  dict set seen $name 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if { [dict exists $sinks $inst_name/[[$iterm getMTerm] getName]] } {
      set leaf 1
      continue
    }
    if { [[$inst getMaster] isBlock] || [dict exists $registers $inst_name] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend queue [$output getNet]
      }
    }
  }
  if { $leaf } {
    incr leaf_nets
  } else {
    lappend trunk $net
  }
}
set trunk_nets [llength $trunk]

# Port of the trunk and the layers of its first wire
foreach bpin [$port getBPins] {
  foreach box [$bpin getBoxes] {
    puts $facts "TRUNK_PORT_LAYER [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Metal1 shapes of each cell pin, placed
proc pin_boxes { iterm } {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if { [$layer getName] eq "Metal1" } {
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc inside { x y box } {
  lassign $box x1 y1 x2 y2
  return [expr { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 }]
}

# Pin stacks and trunk wire
# A pin stack is a Via1 whose cut centre lies on a Metal1 pin of the net,
# with Via2 and Via3 at the same point, their enclosures, and patches on
# Metal2 or Metal3 no larger than the layer's minimum area that touch the
# stack. Every other shape of a trunk net below Metal4 is trunk wire.
set tech [[ord::get_db] getTech]
set patch_reach [expr { round(0.3 * $dbu) }]
foreach layer_name {Metal2 Metal3} {
  set min_area($layer_name) [expr { round([[$tech findLayer $layer_name] getArea] * $dbu * $dbu) }]
}
set stacks 0
set partial_stacks 0
foreach net $trunk {
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [pin_boxes $iterm]]
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    puts $facts "TRUNK_UNROUTED $name"
    continue
  }
  set vias {}
  set others {}
  set length_by_layer [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        set via_name [expr { $via eq "NULL" ? [[$shape getVia] getName] : [$via getName] }]
        set cut ""
        foreach box [expr { $via eq "NULL" ? [[$shape getVia] getBoxes] : [$via getBoxes] }] {
          set layer [$box getTechLayer]
          if { $layer ne "NULL" && [$layer getType] eq "CUT" } {
            set cut [$layer getName]
          }
        }
        lappend vias [list $cut [$point getX] [$point getY] $via_name]
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [expr { [$shape isSegment] ? [$shape getLength] : 0 }]
      dict incr length_by_layer $layer $length
      if { $layer ni {Metal4 Metal5} } {
        lappend others [list $layer [$shape isSegment] $length [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  dict for {layer length} $length_by_layer {
    puts $facts "TRUNK_WIRE $name $layer $length"
  }

  # Stack points: Via1 on a pin, then Via2 and Via3 at the same point
  set stack_points {}
  set stacked_vias [dict create]
  set via_points [dict create]
  foreach entry $vias {
    dict set via_points [join [lrange $entry 0 2]] 1
  }
  foreach entry $vias {
    lassign $entry cut x y
    if { $cut ne "Via1" } {
      continue
    }
    set owner ""
    foreach pin $pins {
      foreach box [lindex $pin 1] {
        if { [inside $x $y $box] } {
          set owner [lindex $pin 0]
        }
      }
    }
    if { $owner eq "" } {
      continue
    }
    set levels {Via1}
    foreach upper {Via2 Via3} {
      if { [dict exists $via_points "$upper $x $y"] } {
        lappend levels $upper
      } else {
        break
      }
    }
    foreach level $levels {
      dict set stacked_vias "$level $x $y" 1
    }
    lappend stack_points [list $x $y $owner]
    if { [llength $levels] == 3 } {
      incr stacks
    } else {
      incr partial_stacks
      puts $facts "TRUNK_PARTIAL_STACK $name $owner $x $y [join $levels -]"
    }
  }

  # Everything off the stacks, with the nearest pin for the listing
  foreach entry $vias {
    lassign $entry cut x y via_name
    if { $cut ni {Via1 Via2 Via3} || [dict exists $stacked_vias "$cut $x $y"] } {
      continue
    }
    puts $facts "TRUNK_PIECE $name $cut 0 $x $y $x $y [nearest_pin $pins $x $y]"
  }
  foreach entry $others {
    lassign $entry layer is_segment length x1 y1 x2 y2
    if { $layer in {Metal2 Metal3} && !$is_segment } {
      set patch 0
      foreach point $stack_points {
        lassign $point x y
        if { $x1 <= $x + $patch_reach && $x2 >= $x - $patch_reach && $y1 <= $y + $patch_reach && $y2 >= $y - $patch_reach
             && ($x2 - $x1) * ($y2 - $y1) <= $min_area($layer) } {
          set patch 1
        }
      }
      if { $patch } {
        continue
      }
    }
    if { !$is_segment } {
      set length [expr { max($x2 - $x1, $y2 - $y1) }]
    }
    set center_x [expr { ($x1 + $x2) / 2 }]
    set center_y [expr { ($y1 + $y2) / 2 }]
    puts $facts "TRUNK_PIECE $name $layer $length $x1 $y1 $x2 $y2 [nearest_pin $pins $center_x $center_y]"
  }
}
puts $facts "TRUNK_STACKS $stacks"
puts $facts "TRUNK_PARTIAL_STACKS $partial_stacks"
puts $facts "TRUNK_NETS $trunk_nets"
puts $facts "LEAF_NETS $leaf_nets"

# Padding
# Each instance of a master with five or more signal pins needs the site on
# either side empty or holding only the two smallest fill cells.
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row [dict create]
set macros {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend macros $box
    continue
  }
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc signal_pins { master } {
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr count
    }
  }
  return $count
}

proc in_row { spans x1 x2 } {
  foreach span $spans {
    if { $x1 >= [lindex $span 0] && $x2 <= [lindex $span 1] } {
      return 1
    }
  }
  return 0
}

set dense [dict create]
set padded_instances 0
set row_edges 0
set misses 0
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  set spans [expr { [dict exists $row_spans $y] ? [dict get $row_spans $y] : {} }]
  set count [llength $cells]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $cells $i] x1 x2 inst
    set master [$inst getMaster]
    set master_name [$master getName]
    if { ![dict exists $dense $master_name] } {
      dict set dense $master_name [expr { [signal_pins $master] >= 5 }]
    }
    if { ![dict get $dense $master_name] } {
      continue
    }
    incr padded_instances
    set box [$inst getBBox]
    foreach side {left right} site [list [list [expr { $x1 - $site_width }] $x1] [list $x2 [expr { $x2 + $site_width }]]] {
      lassign $site s1 s2
      if { ![in_row $spans $s1 $s2] } {
        incr row_edges
        continue
      }
      set occupant ""
      for { set j [expr { $i - 2 }] } { $j <= $i + 2 } { incr j } {
        if { $j == $i || $j < 0 || $j >= $count } {
          continue
        }
        lassign [lindex $cells $j] n1 n2 neighbour
        if { $n1 < $s2 && $n2 > $s1 && [[$neighbour getMaster] getName] ni $fill_masters } {
          set occupant "[$neighbour getName] [[$neighbour getMaster] getName]"
        }
      }
      foreach macro $macros {
        if { [$macro xMin] < $s2 && [$macro xMax] > $s1 && [$macro yMin] < [$box yMax] && [$macro yMax] > [$box yMin] } {
          set occupant "macro"
        }
      }
      if { $occupant ne "" } {
        puts $facts "PADDING_MISS [$inst getName] $master_name $side $occupant"
        incr misses
      }
    }
  }
}
dict for {master_name is_dense} $dense {
  if { $is_dense } {
    puts $facts "DENSE_MASTER $master_name"
  }
}
puts $facts "PADDED_INSTANCES $padded_instances"
puts $facts "PADDING_ROW_EDGES $row_edges"
puts $facts "PADDING_MISSES $misses"
puts $facts "END"
close $facts
