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
# Wire length per layer of each net goes to a dictionary for the trunk check.
set wire_length [dict create]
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
      set length [expr { [$shape isSegment] ? [$shape getLength] : 0 }]
      dict update wire_length $name layers {
        dict incr layers $layer $length
      }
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
set trunk_nets 0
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
    continue
  }
  incr trunk_nets
  if { ![dict exists $wire_length $name] } {
    puts $facts "TRUNK_UNROUTED $name"
    continue
  }
  dict for {layer length} [dict get $wire_length $name] {
    puts $facts "TRUNK_WIRE $name $layer $length"
  }
}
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
