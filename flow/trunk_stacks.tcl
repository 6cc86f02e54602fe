# Pin stacks of the clock trunks, drawn before detailed routing
#
# The router enters a Metal1 pin wherever it likes, so a trunk net can leave
# a pin off the Metal4 grid or step over a neighbour's wire on Metal2 or
# Metal3 on its way up. We draw each trunk pin's Via1, Via2 and Via3 straight
# above one point of the pin that lies on a Metal2/Metal4 track and a Metal3
# track, with the kit's long-enclosure vias, which meet the minimum area of
# Metal2, Metal3 and Metal4 on their own. The router keeps wires that are
# already in the design and joins the net to the top of each stack.

proc trunk_stack_vias { } {
  set tech [[ord::get_db] getTech]
  set vias [dict create]
  foreach name {Via1_XY_s Via1_YY_s Via2_YX_s Via3_XY_s} {
    set via [$tech findVia $name]
    if { $via eq "NULL" } {
      utl::error FLW 941 "the technology has no $name"
    }
    dict set vias $name $via
  }
  return $vias
}

# Box of a via's layer around a point
proc trunk_via_box { via layer_name x y } {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getName] eq $layer_name } {
      return [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  utl::error FLW 942 "via [$via getName] has no $layer_name"
}

proc trunk_inside { inner outer } {
  lassign $inner x1 y1 x2 y2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr { $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2 }]
}

proc trunk_near { box other gap } {
  lassign $box x1 y1 x2 y2
  lassign $other ox1 oy1 ox2 oy2
  return [expr { $x1 < $ox2 + $gap && $ox1 < $x2 + $gap && $y1 < $oy2 + $gap && $oy1 < $y2 + $gap }]
}

# Shapes below Metal5 that a stack must keep clear of: the power grid's
# jogged stacks and every obstruction of the macros
proc trunk_keepouts { } {
  set block [ord::get_db_block]
  set keepouts [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          if { $via eq "NULL" } {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if { $layer ne "NULL" && [$layer getName] in {Metal2 Metal3 Metal4} } {
              dict lappend keepouts [$layer getName] [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
            }
          }
        } elseif { [[$sbox getTechLayer] getName] in {Metal2 Metal3 Metal4} } {
          dict lappend keepouts [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach layer {Metal2 Metal3 Metal4} {
      dict lappend keepouts $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $keepouts
}

# Points of a pin where a stack fits, nearest the pin's middle first
proc trunk_stack_points { iterm vias } {
  set points {}
  set x_pitch 480
  set y_pitch 420
  # The Via1 cut stays inside the pin, and its Metal1 enclosure may reach
  # 30 nm past it, as on the clock gate's narrow CLK pin.
  set overhang 30
  set cut_half 95
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if { [$layer getName] ne "Metal1" } {
      continue
    }
    set reach [list [expr { [$rect xMin] - $overhang }] [expr { [$rect yMin] - $overhang }] \
                 [expr { [$rect xMax] + $overhang }] [expr { [$rect yMax] + $overhang }]]
    set middle_x [expr { ([$rect xMin] + [$rect xMax]) / 2 }]
    set middle_y [expr { ([$rect yMin] + [$rect yMax]) / 2 }]
    set x_first [expr { ([$rect xMin] + $cut_half + $x_pitch - 1) / $x_pitch * $x_pitch }]
    set y_first [expr { ([$rect yMin] + $cut_half + $y_pitch - 1) / $y_pitch * $y_pitch }]
    for { set x $x_first } { $x + $cut_half <= [$rect xMax] } { incr x $x_pitch } {
      for { set y $y_first } { $y + $cut_half <= [$rect yMax] } { incr y $y_pitch } {
        foreach name {Via1_XY_s Via1_YY_s} {
          if { [trunk_inside [trunk_via_box [dict get $vias $name] Metal1 $x $y] $reach] } {
            lappend points [list [expr { abs($x - $middle_x) + abs($y - $middle_y) }] $x $y $name]
            break
          }
        }
      }
    }
  }
  return [lsort -integer -index 0 $points]
}

proc trunk_draw_stacks { nets } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set vias [trunk_stack_vias]
  set keepouts [trunk_keepouts]
  set spacing 210
  set drawn [dict create]
  set stacks 0
  set missed {}
  foreach net $nets {
    set stack_points {}
    foreach iterm [$net getITerms] {
      set placed 0
      foreach point [trunk_stack_points $iterm $vias] {
        lassign $point distance x y via1_name
        set shapes [dict create \
          Metal2 [trunk_via_box [dict get $vias $via1_name] Metal2 $x $y] \
          Metal3 [trunk_via_box [dict get $vias Via2_YX_s] Metal3 $x $y] \
          Metal4 [trunk_via_box [dict get $vias Via3_XY_s] Metal4 $x $y]]
        set clear 1
        dict for {layer box} $shapes {
          foreach other [expr { [dict exists $keepouts $layer] ? [dict get $keepouts $layer] : {} }] {
            if { [trunk_near $box $other $spacing] } {
              set clear 0
            }
          }
          foreach other [expr { [dict exists $drawn $layer] ? [dict get $drawn $layer] : {} }] {
            lassign $other owner other_box
            if { $owner ne [$net getName] && [trunk_near $box $other_box $spacing] } {
              set clear 0
            }
          }
        }
        if { !$clear } {
          continue
        }
        dict for {layer box} $shapes {
          dict lappend drawn $layer [list [$net getName] $box]
        }
        lappend stack_points [list $x $y $via1_name]
        set placed 1
        break
      }
      if { !$placed } {
        lappend missed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if { ![llength $stack_points] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach point $stack_points {
      lassign $point x y via1_name
      $encoder newPath [$tech findLayer Metal1] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia [dict get $vias $via1_name]
      $encoder addTechVia [dict get $vias Via2_YX_s]
      $encoder addTechVia [dict get $vias Via3_XY_s]
      incr stacks
    }
    $encoder end
  }
  puts "rules: $stacks pin stacks drawn on [llength $nets] clock trunk nets, [llength $missed] pins without a free grid point"
  foreach pin [lrange $missed 0 19] {
    puts "rules: no pin stack on $pin"
  }
  return $missed
}

# A trunk cell whose pins have no grid point clear of the power grid's
# stacks moves along its row, a site at a time, to the nearest free place
# where one of them has.
proc trunk_pins_clear { inst nets vias keepouts } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [$iterm getNet] ni $nets } {
      continue
    }
    set clear 0
    foreach point [trunk_stack_points $iterm $vias] {
      lassign $point distance x y via1_name
      set boxes [list Metal2 [trunk_via_box [dict get $vias $via1_name] Metal2 $x $y] \
        Metal3 [trunk_via_box [dict get $vias Via2_YX_s] Metal3 $x $y] \
        Metal4 [trunk_via_box [dict get $vias Via3_XY_s] Metal4 $x $y]]
      set blocked 0
      foreach {layer box} $boxes {
        foreach other [expr { [dict exists $keepouts $layer] ? [dict get $keepouts $layer] : {} }] {
          if { [trunk_near $box $other 210] } {
            set blocked 1
          }
        }
      }
      if { !$blocked } {
        set clear 1
        break
      }
    }
    if { !$clear } {
      return 0
    }
  }
  return 1
}

proc trunk_legalize_cells { nets } {
  set block [ord::get_db_block]
  set vias [trunk_stack_vias]
  set keepouts [trunk_keepouts]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  set cells [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  dict for {name inst} $cells {
    if { [trunk_pins_clear $inst $nets $vias $keepouts] } {
      continue
    }
    lassign [$inst getLocation] x y
    set placed 0
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10} {
      set box [$inst getBBox]
      set new_x [expr { $x + $step * $site }]
      set x1 [expr { $new_x - $site }]
      set x2 [expr { $new_x + [$box dx] + $site }]
      set taken 0
      foreach other [$block getInsts] {
        if { $other eq $inst } {
          continue
        }
        set other_box [$other getBBox]
        if { [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other_box xMin] < $x2 \
               && [$other_box xMax] > $x1 && ![string match sg13g2_fill* [[$other getMaster] getName]] } {
          set taken 1
          break
        }
      }
      if { $taken } {
        continue
      }
      $inst setLocation $new_x $y
      if { [trunk_pins_clear $inst $nets $vias $keepouts] } {
        set placed 1
        incr moved
        break
      }
      $inst setLocation $x $y
    }
    if { !$placed } {
      puts "rules: no clear place for the pins of $name"
    }
  }
  puts "rules: $moved clock trunk cells moved clear of the power grid's stacks"
  return $moved
}
