# SRAM capture and control registers along each macro's pin edge
#
# Global placement leaves the registers on an SRAM's pins wherever their other
# loads pull them, and a read-data register then sat under its macro's far
# edge. After global placement we put every register that captures a macro
# output, or that drives only macro inputs, in the first row past the halo on
# the pin edge, above its pin, and leave the rest to legalization.

proc sram_register_sinks { net } {
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] } {
      lappend registers [$iterm getInst]
    } elseif { [$master getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend registers {*}[sram_register_sinks [$output getNet]]
        }
      }
    }
  }
  return $registers
}

# A register whose output reaches only macro pins
proc sram_control_register { net } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { ![[[$iterm getInst] getMaster] isBlock] } {
      return ""
    }
  }
  if { $driver eq "" || ![[$driver getMaster] isSequential] } {
    return ""
  }
  return $driver
}

proc sram_place_registers { halo } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo_dbu [expr { round($halo * $dbu) }]
  set moved [dict create]
  set counts [dict create]
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set box [$macro getBBox]
    set readers 0
    set drivers 0
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set registers [sram_register_sinks $net]
      } else {
        set registers [sram_control_register $net]
      }
      set pin [$iterm getBBox]
      set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
        set y [expr { [$box yMin] - $halo_dbu - $row_height }]
      } else {
        set y [expr { [$box yMax] + $halo_dbu }]
      }
      foreach register $registers {
        if { [dict exists $moved [$register getName]] || [$register isFixed] } {
          continue
        }
        set width [[$register getMaster] getWidth]
        $register setLocation [expr { $pin_x - $width / 2 }] $y
        $register setPlacementStatus PLACED
        dict set moved [$register getName] 1
        if { [$iterm isOutputSignal] } {
          incr readers
        } else {
          incr drivers
        }
      }
    }
    puts [format "sram: %s, %d read-data and %d control registers on its pin edge" [$macro getName] $readers $drivers]
    dict set counts [$macro getName] [list $readers $drivers]
  }
  return $counts
}
