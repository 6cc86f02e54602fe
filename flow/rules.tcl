# Product manufacturability rules on top of the IHP SG13G2 kit
#
# As a script (tclsh rules.tcl KIT SOURCE MACRO_VIEWS MACRO ...) it builds the
# run-time copy of the platform that the flow reads. Sourced in a flow hook, it
# gives the procedures that apply the rules to the design.

set ::rules_metal5_pitch 0.42
set ::rules_reserved_every 4
# Reserved Metal5 tracks are those with index 4j+2 from the die origin
# (y = 0.84 + 1.68j um), so no reserved track sits on the die's lower edge.
set ::rules_reserved_phase 2
set ::rules_reserved_width 0.21
set ::rules_trunk_layers Metal4-Metal5
set ::rules_padding_sites 1
set ::rules_min_signal_pins 5

# Kit copy

proc rules_signal_pin_counts { lef_file } {
  set counts [dict create]
  set channel [open $lef_file]
  set macro ""
  set pin ""
  set use SIGNAL
  while { [gets $channel line] >= 0 } {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if { $key eq "MACRO" } {
      set macro [lindex $words 1]
      dict set counts $macro 0
    } elseif { $key eq "PIN" && $macro ne "" } {
      set pin [lindex $words 1]
      set use SIGNAL
    } elseif { $key eq "USE" && $pin ne "" } {
      set use [string trimright [lindex $words 1] ";"]
    } elseif { $key eq "END" && $pin ne "" && [lindex $words 1] eq $pin } {
      if { $use ni {POWER GROUND} } {
        dict incr counts $macro
      }
      set pin ""
    } elseif { $key eq "END" && [lindex $words 1] eq $macro } {
      set macro ""
    }
  }
  close $channel
  return $counts
}

proc rules_build_kit { kit source macro_views macros } {
  global rules_min_signal_pins
  file delete -force $kit
  file mkdir [file dirname $kit]
  file copy $source $kit

  foreach macro $macros {
    file copy -force $macro_views/lef/$macro.lef $kit/lef/
    file copy -force $macro_views/gds/$macro.gds $kit/gds/
    foreach corner {slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C} {
      file copy -force $macro_views/lib/${macro}_$corner.lib $kit/lib/
    }
  }

  # Tracks on the cells' grid, Metal5 at the kit pitch from the die origin,
  # nothing above Metal5 so that TopMetal1 and TopMetal2 carry no signal.
  set tracks [open $kit/make_tracks.tcl w]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $tracks "make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42"
  }
  close $tracks

  # Pin-dense masters. The kit's plain flip-flops have four signal pins, and we
  # pad them too, so that a flop is padded whether or not it became a scan flop.
  set padded {}
  dict for {master count} [rules_signal_pin_counts $kit/lef/sg13g2_stdcell.lef] {
    if { $count >= $rules_min_signal_pins || [string match sg13g2_*df* $master] } {
      lappend padded $master
    }
  }
  set listing [open $kit/padded_masters.txt w]
  puts $listing [join [lsort $padded] \n]
  close $listing
  puts "rules: [llength $padded] pin-dense masters and flip-flops padded"
}

# Design rules

proc rules_reserve_metal5 { } {
  global rules_metal5_pitch rules_reserved_every rules_reserved_phase rules_reserved_width
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer Metal5]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [expr { round($rules_metal5_pitch * $dbu) }]
  set half [expr { round($rules_reserved_width * $dbu / 2) }]
  set step [expr { $pitch * $rules_reserved_every }]
  set count 0
  for { set y [expr { $pitch * $rules_reserved_phase }] } { $y < [$die yMax] } { incr y $step } {
    odb::dbObstruction_create $block $layer [$die xMin] [expr { max($y - $half, [$die yMin]) }] \
      [$die xMax] [expr { min($y + $half, [$die yMax]) }]
    incr count
  }
  puts "rules: $count reserved Metal5 tracks obstructed"
}

proc rules_reserved_track { y_dbu } {
  global rules_metal5_pitch rules_reserved_every rules_reserved_phase
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr { round($rules_metal5_pitch * $dbu) }]
  if { $y_dbu % $pitch != 0 } {
    return 0
  }
  return [expr { ($y_dbu / $pitch) % $rules_reserved_every == $rules_reserved_phase }]
}

proc rules_pad_dense_masters { } {
  global rules_padding_sites
  set listing [open $::env(PLATFORM_DIR)/padded_masters.txt]
  set names [split [string trim [read $listing]] \n]
  close $listing
  set db [ord::get_db]
  set masters {}
  foreach name $names {
    if { [$db findMaster $name] ne "NULL" } {
      lappend masters $name
    }
  }
  set_placement_padding -masters $masters -left $rules_padding_sites -right $rules_padding_sites
  puts "rules: padding on [llength $masters] masters"
}

# Clock trunks: every net of a clock tree that reaches no register or macro
# clock pin, which is also what set_routing_layers -clock limits. The trace
# passes through clock gates, so the trees behind them have trunks too. The
# core clock's trunk is among them, and the other clocks' trunks get the
# same range, which only tightens the rule. Called before global routing.
proc rules_clock_trunk_nets { } {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
        lappend queue [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  set trunk {}
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set gate [string match *lgcp* [$master getName]]
      if { [$master isBlock] || ([$master isSequential] && !$gate) } {
        set leaf 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
    if { !$leaf } {
      lappend trunk $net
    }
  }
  return $trunk
}

proc rules_clock_trunk_layers { } {
  global rules_trunk_layers
  set_routing_layers -clock $rules_trunk_layers
  set trunk [rules_clock_trunk_nets]
  puts "rules: [llength $trunk] clock trunk nets limited to $rules_trunk_layers"
  return $trunk
}

if { [info exists argv0] && [file tail $argv0] eq "rules.tcl" } {
  lassign $argv kit source macro_views
  rules_build_kit $kit $source $macro_views [lrange $argv 3 end]
}
