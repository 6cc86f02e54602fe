# Repair buffers that serve no limit
#
# repair_design also buffers nets that meet every limit unbuffered, mostly
# long nets of 7 or 8 loads under the kit's fanout limit of 8, each time it
# runs. It does so within one or two loads of whichever fanout limit binds,
# the Liberty's or the constraints', and none of its options turns that off.
# Each such buffer is taken out on trial and put back unless the net it
# leaves meets every limit at both corners and no load of that net loses
# setup slack under the floor.

proc unbuffer_signal_iterm { inst direction } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { ($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal]) } {
      lappend found $iterm
    }
  }
  if { [llength $found] != 1 } {
    return ""
  }
  return [lindex $found 0]
}

proc unbuffer_timer_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Loads of a net as the fanout limit counts them: input pins and output ports
proc unbuffer_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [unbuffer_timer_pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend loads [get_ports [$bterm getName]]
    }
  }
  return $loads
}

proc unbuffer_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [unbuffer_timer_pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [get_ports [$bterm getName]]
    }
  }
  return ""
}

# Limits that the timer finds broken on one net at either corner, from the
# Liberty and from the constraints
proc unbuffer_broken_limits { driver } {
  sta::with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
      -net [get_nets -of_objects $driver]
  }
  set broken {}
  set check ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if { $line eq "" || [regexp {^(Pin|-+)(\s|$)} $line] } {
      continue
    }
    if { [regexp {^max (slew|capacitance|fanout)$} $line -> check] } {
      continue
    }
    if { $check eq "" || ![regexp {^\S+\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line] } {
      error "unbuffer: unread line of the limit report: $line"
    }
    lappend broken "max $check"
  }
  return [lsort -unique $broken]
}

# Buffers of repair_design, in the order it made them, leaving out those
# named in skip. repair_design names each after the limit that it repaired,
# with a running number.
proc unbuffer_repair_names { {skip {}} } {
  set skipped [dict create]
  foreach name $skip {
    dict set skipped $name 1
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(load_slew|fanout|max_cap|wire|max_length)(\d+)$} [$inst getName] -> kind number]
         && ![dict exists $skipped [$inst getName]] } {
      lappend found [list $number [$inst getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# The kit's default fanout limit, from the slow standard-cell Liberty
proc unbuffer_fanout_limit { } {
  set path [lsearch -inline $::env(SLOW_LIB_FILES) *sg13g2_stdcell_*]
  if { $path eq "" } {
    error "unbuffer: no standard-cell Liberty in SLOW_LIB_FILES"
  }
  set liberty [open $path]
  while { [gets $liberty line] >= 0 } {
    if { [regexp {^\s*default_max_fanout\s*:\s*([0-9.]+)} $line -> limit] } {
      close $liberty
      return $limit
    }
  }
  close $liberty
  error "unbuffer: no default_max_fanout in $path"
}

proc unbuffer_violations { } {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# Takes out each of the named buffers whose removal passes, one at a time in
# the order given, and prints what it did with each. A name that is not a
# plain buffer off the clock nets stops the run before anything is removed,
# and so does an empty list, since remove_buffers strips every buffer of the
# design, the clock trees too, when it is given no instance. Behind the
# clock tree a hold floor can be given too, which no load may fall under by
# a removal, since a hold buffer would only take the removed one's place.
proc unbuffer_repair_buffers { names setup_floor {hold_floor ""} } {
  set block [ord::get_db_block]
  if { [llength $names] == 0 } {
    error "unbuffer: no buffer named"
  }
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "unbuffer: no instance $name"
    }
    set master [$inst getMaster]
    set input [unbuffer_signal_iterm $inst in]
    set output [unbuffer_signal_iterm $inst out]
    if { ![string match sg13g2_buf_* [$master getName]] || $input eq "" || $output eq "" } {
      error "unbuffer: $name ([$master getName]) is no buffer"
    }
    if { [$inst isDoNotTouch] || [$inst isFixed] } {
      error "unbuffer: $name is fixed or dont_touch"
    }
    foreach iterm [list $input $output] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [get_property [unbuffer_timer_pin $iterm] is_clock] } {
        error "unbuffer: $name is on a clock net or unconnected"
      }
    }
  }

  set setup_before [sta::worst_slack_cmd max]
  set setup_total_before [sta::total_negative_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]

  # Case analysis holds the test inputs constant, and the timer then checks
  # no limit on the nets that they reach, the scan enable tree among them.
  # It is lifted while the buffers are tried and set again afterwards.
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if { $value in {0 1} } {
      lappend held $port $value
      unset_case_analysis $port
    }
  }
  set violations_before [unbuffer_violations]
  set fanout_limit [unbuffer_fanout_limit]

  set removed 0
  set reasons [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    set input_net [[unbuffer_signal_iterm $inst in] getNet]
    set output_net [[unbuffer_signal_iterm $inst out] getNet]
    set driver [unbuffer_driver $input_net]
    set loads [concat [lsearch -all -inline -not -exact [unbuffer_loads $input_net] \
      [unbuffer_timer_pin [unbuffer_signal_iterm $inst in]]] [unbuffer_loads $output_net]]

    # Fanout is counted here, and every other limit is measured on the trial
    if { $driver eq "" } {
      set reason "no driver"
    } elseif { [llength $loads] > $fanout_limit } {
      set reason "max fanout"
    } else {
      set slack_before {}
      set hold_slack_before {}
      foreach load $loads {
        lappend slack_before [get_property $load slack_max]
        lappend hold_slack_before [get_property $load slack_min]
      }
      set count [llength [$block getInsts]]
      odb::dbDatabase_beginEco $block
      remove_buffers [list $name]
      odb::dbDatabase_endEco $block
      if { [$block findInst $name] ne "NULL" } {
        set reason "kept by remove_buffers"
      } elseif { [llength [$block getInsts]] != $count - 1 } {
        odb::dbDatabase_undoEco $block
        error "unbuffer: removing $name changed [expr { $count - [llength [$block getInsts]] }] instances"
      } else {
        set reason [join [unbuffer_broken_limits $driver] " and "]
        if { $reason eq "" } {
          foreach load $loads before $slack_before {
            set after [get_property $load slack_max]
            if { $after < $before && $after < $setup_floor } {
              set reason "setup"
              break
            }
          }
        }
        if { $reason eq "" && $hold_floor ne "" } {
          foreach load $loads before $hold_slack_before {
            set after [get_property $load slack_min]
            if { $after < $before && $after < $hold_floor } {
              set reason "hold"
              break
            }
          }
        }
        if { $reason ne "" } {
          odb::dbDatabase_undoEco $block
        }
      }
    }
    if { $reason eq "" } {
      incr removed
      puts "unbuffer removed $name"
    } else {
      dict incr reasons $reason
      puts "unbuffer kept $name ($reason)"
    }
  }

  # Nothing new may fail anywhere, also beyond the nets that were checked
  set violations_after [unbuffer_violations]
  foreach check {slew capacitance fanout} before $violations_before after $violations_after {
    if { $after > $before } {
      report_check_types -max_slew -max_capacitance -max_fanout -violators
      error "unbuffer: max $check violations rose from $before to $after"
    }
  }
  foreach {port value} $held {
    set_case_analysis $value $port
  }

  set kept [lmap {reason number} [dict get $reasons] { list $number $reason }]
  set kept [join [lmap entry [lsort -integer -decreasing -index 0 $kept] { join $entry " for " }] ", "]
  puts [format "unbuffer: %d of %d repair buffers removed, kept %s" $removed [llength $names] \
    [expr { $kept eq "" ? "none" : $kept }]]
  puts [format "unbuffer: setup WNS %s to %s ns, TNS %s to %s ns, hold WNS %s to %s ns (estimates)" \
    [sta::format_time $setup_before 3] [sta::format_time [sta::worst_slack_cmd max] 3] \
    [sta::format_time $setup_total_before 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time $hold_before 3] [sta::format_time [sta::worst_slack_cmd min] 3]]
}
