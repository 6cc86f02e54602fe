# Stage instance lists, clock trees, tie cells and repair buffer removals of the wcp layout

foreach name {CELL_ORIGIN_MODE CELL_ORIGIN_DB CELL_ORIGIN_OUT} {
  if { ![info exists ::env($name)] } {
    puts "cell_origin: $name is not set"
    exit 1
  }
}
set mode $::env(CELL_ORIGIN_MODE)
set out $::env(CELL_ORIGIN_OUT)
if { ![file exists $::env(CELL_ORIGIN_DB)] } {
  puts "cell_origin: missing $::env(CELL_ORIGIN_DB)"
  exit 1
}
if { $mode ni {list ties clock remove} } {
  puts "cell_origin: unknown mode $mode"
  exit 1
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_iterms { inst direction } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { ($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal]) } {
      lappend found $iterm
    }
  }
  return $found
}

# Instances of one stage
if { $mode eq "list" } {
  read_db $::env(CELL_ORIGIN_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $out w]
  puts $file "instance\tmaster\ttype\tsource\tstatus\tdont_touch\tarea_um2"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    puts $file [format "%s\t%s\t%s\t%s\t%s\t%d\t%.4f" [$inst getName] [$master getName] [$master getType] \
      [$inst getSourceType] [$inst getPlacementStatus] [$inst isDoNotTouch] $area]
  }
  close $file
  puts "cell_origin: [llength [$block getInsts]] instances of $::env(CELL_ORIGIN_DB)"
  exit 0
}

# Tie cells with the pins they hold
if { $mode eq "ties" } {
  read_db $::env(CELL_ORIGIN_DB)
  set file [open $out w]
  puts $file "instance\tmaster\tloads\tload_pins"
  set ties 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
      continue
    }
    set pins {}
    foreach output [signal_iterms $inst out] {
      if { [$output getNet] eq "NULL" } {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          lappend pins "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    puts $file "[$inst getName]\t[[$inst getMaster] getName]\t[llength $pins]\t[join $pins ,]"
    incr ties
  }
  close $file
  puts "cell_origin: $ties tie cells"
  exit 0
}

# Timing views for the other two modes
foreach name {CELL_ORIGIN_KIT CELL_ORIGIN_SDC} {
  if { ![info exists ::env($name)] } {
    puts "cell_origin: $name is not set"
    exit 1
  }
}
set kit $::env(CELL_ORIGIN_KIT)
set macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
define_corners slow fast
foreach corner {slow fast} cells {slow_1p08V_125C fast_1p32V_m40C} sram {slow_1p08V_125C fast_1p32V_m55C} {
  read_liberty -corner $corner $kit/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/lib/${macro}_$sram.lib
  }
}
read_db $::env(CELL_ORIGIN_DB)
set block [ord::get_db_block]
set ::clock_tree_built [expr { ![info exists ::env(CELL_ORIGIN_IDEAL_CLOCKS)] }]
read_sdc $::env(CELL_ORIGIN_SDC)
source $kit/setRC.tcl

# Clock tree cells with their level below the clock port. Buffers, inverters
# and clock gates are followed; any other load of a clock net is a sink.
if { $mode eq "clock" } {
  set file [open $out w]
  puts $file "instance\tmaster\tclock\tlevel\trole\tloads"
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
        lappend queue [list [$bterm getNet] [get_name $clock] 1]
      }
    }
  }
  if { ![llength $queue] } {
    puts "cell_origin: no clock port found"
    exit 1
  }
  set seen [dict create]
  set cells 0
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net clock level
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      if { [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master -> kind] } {
        # A gate's enable is no clock input
        if { $kind in {slgcp lgcp} && [[$iterm getMTerm] getName] ne "CLK" } {
          continue
        }
        dict set seen [$inst getName] 1
        set outputs [signal_iterms $inst out]
        set loads 0
        foreach output $outputs {
          if { [$output getNet] ne "NULL" } {
            incr loads [expr { [llength [[$output getNet] getITerms]] - 1 }]
            lappend queue [list [$output getNet] $clock [expr { $level + 1 }]]
          }
        }
        set role [expr { $kind in {slgcp lgcp} ? "gate" : "tree" }]
        puts $file "[$inst getName]\t$master\t$clock\t$level\t$role\t$loads"
        incr cells
      }
    }
  }
  close $file
  puts "cell_origin: $cells clock tree cells and gates"
  exit 0
}

# Group of buffers taken out of a scratch copy: the nets they split are
# measured before and after, with the same placement estimates both times.
if { ![info exists ::env(CELL_ORIGIN_GROUP)] || ![file exists $::env(CELL_ORIGIN_GROUP)] } {
  puts "cell_origin: CELL_ORIGIN_GROUP names no file"
  exit 1
}
set listing [open $::env(CELL_ORIGIN_GROUP)]
set names [split [string trim [read $listing]] \n]
close $listing
set members [dict create]
foreach name $names {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts "cell_origin: no instance $name in the database"
    exit 1
  }
  if { [llength [signal_iterms $inst in]] != 1 || [llength [signal_iterms $inst out]] != 1 } {
    puts "cell_origin: $name is no buffer"
    exit 1
  }
  dict set members $name $inst
}

# remove_buffers strips every buffer of the design, the clock trees too, when
# its list is empty, so an empty group stops here.
if { [dict size $members] == 0 } {
  puts "cell_origin: the group of buffers is empty"
  exit 1
}

# Root driver and end loads of each buffer, through the other members
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return "PORT:[$bterm getName]"
    }
  }
  return ""
}

set roots [dict create]
set leaves [dict create]
foreach name [dict keys $members] {
  set inst [dict get $members $name]
  set net [[lindex [signal_iterms $inst in] 0] getNet]
  set driver [driver_of $net]
  while { $driver ne "" && ![string match PORT:* $driver] && [dict exists $members [[$driver getInst] getName]] } {
    set net [[lindex [signal_iterms [$driver getInst] in] 0] getNet]
    set driver [driver_of $net]
  }
  if { $driver eq "" } {
    puts "cell_origin: no driver found above $name"
    exit 1
  }
  dict set roots $name [expr { [string match PORT:* $driver] ? $driver : [pin_name $driver] }]

  set ends {}
  set pending [list [[lindex [signal_iterms $inst out] 0] getNet]]
  while { [llength $pending] } {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [dict exists $members [$load getName]] } {
        lappend pending [[lindex [signal_iterms $load out] 0] getNet]
      } else {
        lappend ends [pin_name $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      lappend ends "PORT:[$bterm getName]"
    }
  }
  dict set leaves $name $ends
}

proc pin_figures { pins } {
  set setup 1e9
  set hold 1e9
  set slew 0.0
  foreach pin $pins {
    if { [string match PORT:* $pin] } {
      set object [get_ports [string range $pin 5 end]]
    } else {
      set object [get_pins $pin]
    }
    set setup [expr { min($setup, [get_property $object slack_max]) }]
    set hold [expr { min($hold, [get_property $object slack_min]) }]
    set slew [expr { max($slew, [get_property $object slew_max]) }]
  }
  return [list $setup $hold $slew]
}

# Pins over a limit, from the timer's own checks at both corners
proc limit_violators { } {
  set found [dict create]
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance max_fanout} {
      sta::with_output_to_variable text { report_check_types -$check -corner $corner -violators }
      foreach line [split $text \n] {
        set line [string trim $line]
        if { $line eq "" || [regexp {^(max |Pin |-+$|\[(INFO|WARNING) )} $line] } {
          continue
        }
        if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin] } {
          puts "cell_origin: unread line of the limit report: $line"
          exit 1
        }
        dict lappend found [string map {\\ ""} $pin] $check
      }
    }
  }
  return $found
}

proc net_of_root { root } {
  set block [ord::get_db_block]
  if { [string match PORT:* $root] } {
    return [[$block findBTerm [string range $root 5 end]] getNet]
  }
  set slash [string last / $root]
  set inst [$block findInst [string range $root 0 [expr { $slash - 1 }]]]
  return [[$inst findITerm [string range $root [expr { $slash + 1 }] end]] getNet]
}

proc net_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      incr count
    }
  }
  return $count
}

proc limit_classes { net violators } {
  set classes {}
  foreach iterm [$net getITerms] {
    set pin [string map {\\ ""} [pin_name $iterm]]
    if { [dict exists $violators $pin] } {
      lappend classes {*}[dict get $violators $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [dict exists $violators [$bterm getName]] } {
      lappend classes {*}[dict get $violators [$bterm getName]]
    }
  }
  return [lsort -unique $classes]
}

# Slack of the ends with the layout's own extracted wires, so that the
# estimates below count only for the change that the removal makes. An
# earlier stage has no extraction, and its group is read for limits alone.
set spefs 0
foreach corner {slow fast} {
  set name CELL_ORIGIN_SPEF_[string toupper $corner]
  if { [info exists ::env($name)] } {
    if { ![file exists $::env($name)] } {
      puts "cell_origin: missing $::env($name)"
      exit 1
    }
    read_spef -corner $corner $::env($name)
    incr spefs
  }
}
if { $spefs == 1 } {
  puts "cell_origin: parasitics of one corner only"
  exit 1
}
set extracted [dict create]
foreach name [dict keys $members] {
  dict set extracted $name [expr { $spefs ? [pin_figures [dict get $leaves $name]] : {- -} }]
}

estimate_parasitics -placement
set before_violators [limit_violators]
set before_setup [sta::format_time [sta::worst_slack_cmd max] 4]
set before_hold [sta::format_time [sta::worst_slack_cmd min] 4]
set before [dict create]
foreach name [dict keys $members] {
  dict set before $name [pin_figures [dict get $leaves $name]]
}

remove_buffers [dict keys $members]
set kept {}
foreach name [dict keys $members] {
  if { [$block findInst $name] ne "NULL" } {
    lappend kept $name
  }
}
estimate_parasitics -placement
set after_violators [limit_violators]
set after_setup [sta::format_time [sta::worst_slack_cmd max] 4]
set after_hold [sta::format_time [sta::worst_slack_cmd min] 4]

set file [open $out w]
puts $file "buffer\troot\tends\tremoved\tfanout\tcap_pf\tlimits\tsetup_extracted\tsetup_before\tsetup_after\thold_extracted\thold_before\thold_after\tslew_before\tslew_after"
foreach name [dict keys $members] {
  set removed [expr { $name ni $kept }]
  set root [dict get $roots $name]
  set net [net_of_root $root]
  set ends [dict get $leaves $name]
  lassign [dict get $before $name] setup_before hold_before slew_before
  lassign [dict get $extracted $name] setup_extracted hold_extracted
  lassign [pin_figures $ends] setup_after hold_after slew_after
  if { [string match PORT:* $root] } {
    set timer_net [get_nets -of_objects [get_ports [string range $root 5 end]]]
  } else {
    set timer_net [get_nets -of_objects [get_pins $root]]
  }
  set capacitance [get_property $timer_net capacitance]
  set limits [join [limit_classes $net $after_violators] ,]
  puts $file [format "%s\t%s\t%d\t%d\t%d\t%.4f\t%s\t%s\t%.4f\t%.4f\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $name $root \
    [llength $ends] $removed [net_loads $net] $capacitance [expr { $limits eq "" ? "-" : $limits }] \
    $setup_extracted $setup_before $setup_after $hold_extracted $hold_before $hold_after $slew_before $slew_after]
}
close $file
puts [format "cell_origin: %d of %d buffers removed, limit violations %d before and %d after, setup WNS %s to %s ns, hold WNS %s to %s ns" \
  [expr { [dict size $members] - [llength $kept] }] [dict size $members] [dict size $before_violators] \
  [dict size $after_violators] $before_setup $after_setup $before_hold $after_hold]
