# Power grid of wcp: Metal1 rails, Metal5 straps between the reserved tracks,
# TopMetal1 straps as the block's supply pins, nothing on TopMetal2
#
# TopMetal1 pitch and static drop, per rail, at 1.08 V (2% is 21.6 mV). We
# budget 100 mW for the block, 60 mW of it in the cells over about 3.0 mm2 of
# core, which gives 2.0e-8 A/um2 and 7.5e-8 A per um of Metal1 rail (0.44 um
# at 0.135 ohm/sq, 0.31 ohm/um). A rail fed from both sides every 80.64 um
# drops i*r*p^2/8 = 0.02 mV, and its jogged stack (four single-cut pairs at
# 20 ohm, TopVia1 at 4 ohm) carries 6 uA, so 0.5 mV. A decimator SRAM at
# 10 mA shares it over three Metal5 straps of each net, 0.107 ohm/um fed by
# TopMetal1 every 80.64 um: under 1 mV with the TopVia1 arrays. The pitch is
# therefore set by the SRAMs' strap crossings and the chip's access to the
# pins, not by drop, and the estimate stays under 2 mV, a tenth of the limit.

set rail_width 0.44
set strap_width 0.96
set strap_pitch 40.32
set pin_width 4.0
set pin_pitch 80.64
set pin_offset 20.16
set band_pitch 1.68

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid is drawn in the database. pdngen trims every shape that reaches
# no cell pin yet, and its own check then takes the whole grid back on the
# rails, which join TopMetal1 only through the jogged stacks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pdn_via { name bottom cut top size rows columns cut_spacing bottom_enclosure top_enclosure } {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if { $via ne "NULL" } {
    return $via
  }
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize [expr { round($size * $dbu) }]
  $params setYCutSize [expr { round($size * $dbu) }]
  $params setXCutSpacing [expr { round($cut_spacing * $dbu) }]
  $params setYCutSpacing [expr { round($cut_spacing * $dbu) }]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $params setXBottomEnclosure [expr { round($bottom_enclosure * $dbu) }]
  $params setYBottomEnclosure [expr { round($bottom_enclosure * $dbu) }]
  $params setXTopEnclosure [expr { round($top_enclosure * $dbu) }]
  $params setYTopEnclosure [expr { round($top_enclosure * $dbu) }]
  $via setViaParams $params
  return $via
}

proc pdn_shapes { net layer_name } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name } {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

set tech [[ord::get_db] getTech]
set metal1 [$tech findLayer Metal1]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set nets [list [$block findNet VDD] [$block findNet VSS]]
foreach net $nets {
  dict set wires [$net getName] [odb::dbSWire_create $net ROUTED]
}

# Metal5 straps centred on free bands, which lie between the reserved tracks
# at multiples of 1.68 um from the die origin, VSS half a pitch above VDD.
# TopMetal1 straps are the block's supply pins.
set band [expr { round($band_pitch * $dbu) }]
set strap_half [expr { round($strap_width * $dbu / 2) }]
set step [expr { round($strap_pitch * $dbu) }]
set first [expr { ([$core yMin] + 2 * $strap_half + $band - 1) / $band * $band }]
foreach net $nets offset [list 0 [expr { $step / 2 }]] {
  for { set y [expr { $first + $offset }] } { $y + $strap_half <= [$core yMax] } { incr y $step } {
    odb::dbSBox_create [dict get $wires [$net getName]] $metal5 [$core xMin] [expr { $y - $strap_half }] \
      [$core xMax] [expr { $y + $strap_half }] STRIPE
  }
}
# The core clock's Metal5 port must keep clear of the straps
set clock_port [$block findBTerm clk_core]
foreach bpin [$clock_port getBPins] {
  foreach box [$bpin getBoxes] {
    if { [[$box getTechLayer] getName] ne "Metal5" } {
      continue
    }
    foreach strap [concat [pdn_shapes [$block findNet VDD] Metal5] [pdn_shapes [$block findNet VSS] Metal5]] {
      lassign $strap x1 y1 x2 y2
      if { [$box yMin] < $y2 + $dbu && [$box yMax] > $y1 - $dbu } {
        utl::error FLW 951 "the clk_core port at y [expr { double([$box yMin]) / $dbu }] lies within 1 um of a Metal5 strap"
      }
    }
  }
}

set topmetal1 [$tech findLayer TopMetal1]
set pin_half [expr { round($pin_width * $dbu / 2) }]
set step [expr { round($pin_pitch * $dbu) }]
set first [expr { [$core xMin] + round($pin_offset * $dbu) }]
foreach net $nets offset [list 0 [expr { $step / 2 }]] {
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $net setSpecial
  for { set x [expr { $first + $offset }] } { $x + $pin_half <= [$core xMax] } { incr x $step } {
    odb::dbSBox_create [dict get $wires [$net getName]] $topmetal1 [expr { $x - $pin_half }] [$core yMin] \
      [expr { $x + $pin_half }] [$core yMax] STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal1 [expr { $x - $pin_half }] [$core yMin] [expr { $x + $pin_half }] [$core yMax]
    $bpin setPlacementStatus FIRM
  }
}
set topvia1 [pdn_via strap_topvia1 Metal5 TopVia1 TopMetal1 0.42 1 4 0.42 0.1 0.42]
set strap_vias 0
foreach net $nets {
  foreach pin [pdn_shapes $net TopMetal1] {
    foreach strap [pdn_shapes $net Metal5] {
      odb::dbSBox_create [dict get $wires [$net getName]] $topvia1 \
        [expr { ([lindex $pin 0] + [lindex $pin 2]) / 2 }] [expr { ([lindex $strap 1] + [lindex $strap 3]) / 2 }] STRIPE
      incr strap_vias
    }
  }
}
puts "pdn: $strap_vias TopVia1 arrays between the straps"

# SRAM supply pins: a Via4 array wherever a Metal5 strap of the net crosses
# one of the pin's Metal4 shapes
# Cuts of an array two rows deep have three neighbours, so they keep the
# kit's wider spacing for such cuts (0.29 um, Via4 ADJACENTCUTS).
set cut_spacing 0.29
set cut_pitch [expr { round((0.19 + $cut_spacing) * $dbu) }]
set sram_vias 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    set straps [pdn_shapes $net Metal5]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [[$geometry getTechLayer] getName] ne "Metal4" } {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        foreach strap $straps {
          lassign $strap x1 y1 x2 y2
          if { $y1 < [$rect yMin] || $y2 > [$rect yMax] || $x2 < [$rect xMax] || $x1 > [$rect xMin] } {
            continue
          }
          set columns [expr { ([$rect dx] - round(0.1 * $dbu) + round($cut_spacing * $dbu)) / $cut_pitch }]
          set via [pdn_via sram_via4_$columns Metal4 Via4 Metal5 0.19 2 $columns $cut_spacing 0.05 0.05]
          odb::dbSBox_create [dict get $wires [$net getName]] $via \
            [expr { ([$rect xMin] + [$rect xMax]) / 2 }] [expr { ($y1 + $y2) / 2 }] STRIPE
          incr sram_vias
        }
      }
    }
  }
}
puts "pdn: $sram_vias Via4 arrays on SRAM supply pins"

# Metal1 rails along the rows, VSS at the foot of an unflipped row
set half_rail [expr { round($rail_width * $dbu / 2) }]
set rails [dict create VDD {} VSS {}]
set drawn [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$row getOrient] eq "R0" } {
    set edges [list VSS [$box yMin] VDD [$box yMax]]
  } else {
    set edges [list VDD [$box yMin] VSS [$box yMax]]
  }
  foreach {name y} $edges {
    set key $name,$y,[$box xMin],[$box xMax]
    if { [dict exists $drawn $key] } {
      continue
    }
    dict set drawn $key 1
    odb::dbSBox_create [dict get $wires $name] $metal1 [$box xMin] [expr { $y - $half_rail }] \
      [$box xMax] [expr { $y + $half_rail }] FOLLOWPIN
    dict lappend rails $name [list [$box xMin] $y [$box xMax]]
  }
}

# Jogged stacks from every rail to the TopMetal1 straps of its net: Via1 to
# Via3 on the rail, a Metal4 stub to the nearest free band without a strap of
# the other net, then Via4 and TopVia1. A straight stack would put Metal5 on
# a reserved track for one rail in four, and close to one for most others.
set stack_vias [list \
  [pdn_via jog_via1 Metal1 Via1 Metal2 0.19 1 2 0.24 0.05 0.05] \
  [pdn_via jog_via2 Metal2 Via2 Metal3 0.19 1 2 0.24 0.05 0.05] \
  [pdn_via jog_via3 Metal3 Via3 Metal4 0.19 1 2 0.24 0.05 0.05]]
set band_vias [list \
  [pdn_via jog_via4 Metal4 Via4 Metal5 0.19 1 2 0.24 0.05 0.05] \
  [pdn_via jog_topvia1 Metal5 TopVia1 TopMetal1 0.42 1 1 0.42 0.1 0.42]]
set stub_half_width [expr { round(0.36 * $dbu) }]
set stub_end [expr { round(0.145 * $dbu) }]
set patch_half_height [expr { round(0.31 * $dbu) }]

# A band that holds a strap of the rail's own net needs no TopVia1 of the
# stack, since the strap has its own arrays there. The TopVia1 enclosure
# must also stay on the TopMetal1 strap, which ends at the core's edge.
set topvia1_reach [expr { round(0.63 * $dbu) }]
set stacks 0
foreach net $nets other [lreverse $nets] {
  set name [$net getName]
  set swire [dict get $wires $name]
  set blocked {}
  foreach box [pdn_shapes $other Metal5] {
    lassign $box x1 y1 x2 y2
    lappend blocked [expr { ($y1 + $y2) / 2 / $band }]
  }
  set own {}
  foreach box [pdn_shapes $net Metal5] {
    lassign $box x1 y1 x2 y2
    if { $y2 - $y1 > 2 * $patch_half_height } {
      lappend own [expr { ($y1 + $y2) / 2 / $band }]
    }
  }
  set pins [pdn_shapes $net TopMetal1]
  foreach rail [dict get $rails $name] {
    lassign $rail rail_x1 y rail_x2
    set below [expr { $y / $band }]
    set choices {}
    for { set candidate [expr { $below - 3 }] } { $candidate <= $below + 4 } { incr candidate } {
      lappend choices [list [expr { abs($y - $candidate * $band) }] $candidate]
    }
    set target ""
    foreach choice [lsort -integer -index 0 $choices] {
      set centre [expr { [lindex $choice 1] * $band }]
      if { [lindex $choice 1] ni $blocked && $centre - $topvia1_reach >= [$core yMin]
           && $centre + $topvia1_reach <= [$core yMax] } {
        set target [expr { [lindex $choice 1] * $band }]
        break
      }
    }
    foreach pin $pins {
      lassign $pin pin_x1 pin_y1 pin_x2 pin_y2
      set x [expr { ($pin_x1 + $pin_x2) / 2 }]
      if { $x - $stub_half_width < $rail_x1 || $x + $stub_half_width > $rail_x2 } {
        continue
      }
      foreach via $stack_vias {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
      odb::dbSBox_create $swire $metal4 [expr { $x - $stub_half_width }] \
        [expr { min($y, $target) - $stub_end }] [expr { $x + $stub_half_width }] \
        [expr { max($y, $target) + $stub_end }] STRIPE
      odb::dbSBox_create $swire $metal5 [expr { $x - $stub_half_width }] \
        [expr { $target - $patch_half_height }] [expr { $x + $stub_half_width }] \
        [expr { $target + $patch_half_height }] STRIPE
      odb::dbSBox_create $swire [lindex $band_vias 0] $x $target STRIPE
      if { $target / $band ni $own } {
        odb::dbSBox_create $swire [lindex $band_vias 1] $x $target STRIPE
      }
      incr stacks
    }
  }
}
puts "pdn: $stacks jogged stacks from the rails to TopMetal1"

check_power_grid -net VDD
check_power_grid -net VSS

# The flow calls pdngen after this script. The grid is complete by then, and
# pdngen with no grid defined lays a default one of its own, so the call is
# made empty for this stage.
rename pdngen {}
proc pdngen { args } {
}
