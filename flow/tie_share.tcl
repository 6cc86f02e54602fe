# Shared tie cells on SRAM pins
#
# The floorplan gives every tied pin a tie cell of its own, and the repair
# later lets flops share them, but not the SRAMs' pins. Here each SRAM's pins
# of one polarity share a tie in runs along the macro's pin edge, of up to
# the kit's fanout limit and a short span, and the ties that lose their load
# go. The shared ties are marked dont_touch, since the repair would split
# them again.

proc tie_share_macro_pins { fanout span } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master ni {sg13g2_tiehi sg13g2_tielo} } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    set net [$output getNet]
    if { $net eq "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { $iterm ne $output } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || [llength [$net getBTerms]] } {
      continue
    }
    set load [lindex $loads 0]
    set macro [$load getInst]
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    dict lappend groups "[$macro getName] $master" [list $inst $load]
  }

  set removed 0
  set kept 0
  dict for {key members} $groups {
    set members [lsort -command {apply {{a b} {
      set pa [[lindex $a 1] getAvgXY]
      set pb [[lindex $b 1] getAvgXY]
      expr { [lindex $pa 1] != [lindex $pb 1] ? [lindex $pa 1] - [lindex $pb 1] : [lindex $pa 2] - [lindex $pb 2] }
    }}} $members]
    set runs {}
    set run {}
    foreach member $members {
      lassign [[lindex $member 1] getAvgXY] ok x y
      if { [llength $run] == 0 || [llength $run] == $fanout || abs($x - $run_x) + abs($y - $run_y) > $span * $dbu } {
        if { [llength $run] } {
          lappend runs $run
        }
        set run {}
        set run_x $x
        set run_y $y
      }
      lappend run $member
    }
    lappend runs $run
    foreach run $runs {
      lassign [lindex $run [expr { [llength $run] / 2 }]] tie
      set net ""
      foreach iterm [$tie getITerms] {
        if { [$iterm isOutputSignal] } {
          set net [$iterm getNet]
        }
      }
      foreach member $run {
        lassign $member other load
        if { $other eq $tie } {
          continue
        }
        set old_net [$load getNet]
        $load disconnect
        $load connect $net
        odb::dbInst_destroy $other
        odb::dbNet_destroy $old_net
        incr removed
      }
      # Kept whole by later repairs
      if { [llength $run] > 1 } {
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
      }
      incr kept
    }
  }

  # Every tie within the kit's fanout limit, on one macro's pins alone
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set macros {}
      set loads 0
      foreach load [[$iterm getNet] getITerms] {
        if { $load ne $iterm } {
          incr loads
          if { [[[$load getInst] getMaster] isBlock] } {
            lappend macros [[$load getInst] getName]
          }
        }
      }
      if { $loads > $fanout || ([llength $macros] && [llength [lsort -unique $macros]] != 1) } {
        utl::error FLW 981 "tie [$inst getName] drives $loads pins on [llength [lsort -unique $macros]] macros"
      }
    }
  }
  puts "ties: SRAM pins share $kept tie cells, $removed removed"
}
