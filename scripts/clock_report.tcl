# Clock insertion delay, skew and tree slew of wcp at one corner and mode
#
# Environment: CLOCK_DEF, CLOCK_MODE (func or shift), CLOCK_CORNER (slow or
# fast), CLOCK_PARASITICS (a SPEF file, "extract:FILE" to extract into FILE,
# or "placement" for estimates on a placed design), CORE_PERIOD_NS (the
# grade), CLOCK_TILE_ADVANCE (the planned advance of the tile SRAM clocks,
# ns) and CLOCK_TILE_WINDOW (least and most advance, ns). CLOCK_SDC
# overrides the mode's constraints file.
#
# Skew, as the specification means it, is the spread of clock arrival at
# the slow corner over every sink of the clk_core tree, each sink taken
# against its planned arrival: the tile SRAMs at their arrival plus the
# planned advance, every other sink at its arrival. The spread without the
# advance, over every sink and over the sinks other than the tile SRAMs, is
# printed beside it. At the fast corner the advance is smaller than planned,
# so there the spread of the sinks other than the tile SRAMs is judged.

foreach name {CLOCK_DEF CLOCK_MODE CLOCK_CORNER CLOCK_PARASITICS CORE_PERIOD_NS CLOCK_TILE_WINDOW CLOCK_TILE_ADVANCE} {
  if { ![info exists ::env($name)] } {
    puts "clock_report: $name is not set"
    exit 1
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $root/build/kit/ihp-sg13g2
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set tag ${mode}_$corner

# Limits of the specification for the core clock, as shares of its period
if { ![string is double -strict $::env(CORE_PERIOD_NS)] || [llength $::env(CLOCK_TILE_WINDOW)] != 2
     || ![string is double -strict $::env(CLOCK_TILE_ADVANCE)] } {
  puts "clock_report: CORE_PERIOD_NS ($::env(CORE_PERIOD_NS)), CLOCK_TILE_WINDOW ($::env(CLOCK_TILE_WINDOW)) or CLOCK_TILE_ADVANCE ($::env(CLOCK_TILE_ADVANCE)) can't be read"
  exit 1
}
set tile_advance $::env(CLOCK_TILE_ADVANCE)
set core_insertion_limit [expr { 0.27 * $::env(CORE_PERIOD_NS) }]
set core_skew_limit [expr { 0.06 * $::env(CORE_PERIOD_NS) }]
lassign $::env(CLOCK_TILE_WINDOW) tile_least tile_most
puts [format "clock_report: clk_core limits %.2f ns insertion, %.2f ns skew at %s ns" $core_insertion_limit \
  $core_skew_limit $::env(CORE_PERIOD_NS)]

# Views
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if { ![dict exists $corners $corner] } {
  puts "clock_report: unknown corner $corner"
  exit 1
}
lassign [dict get $corners $corner] cell_corner sram_corner
set macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
  read_liberty $kit/lib/${macro}_$sram_corner.lib
}
read_def $::env(CLOCK_DEF)

# Parasitics
set parasitics $::env(CLOCK_PARASITICS)
if { [string match extract:* $parasitics] } {
  set spef [string range $parasitics 8 end]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  puts "clock_report: extracted $spef"
  exit 0
} elseif { $parasitics eq "placement" } {
  source $kit/setRC.tcl
} elseif { [file exists $parasitics] } {
  read_spef $parasitics
} else {
  puts "clock_report: no parasitics $parasitics"
  exit 1
}

# Constraints of the mode
# Every set_max_transition -clock_path is recorded on its way to the timer.
# The port budgets stay on the ideal clock edge, since clock_tree_built is
# left unset, and that does not move any clock figure.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition { args } {
  if { "-clock_path" in $args } {
    set value ""
    set objects {}
    foreach arg $args {
      if { [string is double -strict $arg] && $value eq "" } {
        set value $arg
      } elseif { ![string match -* $arg] } {
        lappend objects {*}$arg
      }
    }
    foreach clock $objects {
      lappend ::clock_slew_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
if { [info exists ::env(CLOCK_SDC)] } {
  read_sdc $::env(CLOCK_SDC)
} else {
  read_sdc $root/constraints/wcp_$mode.sdc
}
set_propagated_clock [all_clocks]
if { $parasitics eq "placement" } {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# Clock tree pins from each clock's source through every cell that is not a
# register, latch or macro
proc tree_pins { clock } {
  set block [ord::get_db_block]
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set pins {}
  set queue {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
      lappend queue [get_nets [[$bterm getNet] getName]]
    }
  }
  set seen [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { $net eq "" || [dict exists $seen [get_full_name $net]] } {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins $pin
      if { [get_property $pin direction] ne "input" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [dict exists $sinks [get_full_name $pin]] || [dict exists $registers [get_full_name $cell]] } {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend queue [get_nets -quiet -of_objects $output]
      }
    }
  }
  return [list [dict values $sinks] $pins]
}

set failures 0
set slew_limited 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [tree_pins $clock] sinks pins
  if { ![llength $sinks] } {
    puts "clock_report: $name reaches no register in $tag"
    incr failures
    continue
  }

  # The tile SRAMs of clk_core are clocked ahead on purpose, so their clock
  # pins are judged on their advance over the mean register arrival at the
  # slow corner and left out of insertion delay and skew
  set tiles {}
  set registers {}
  foreach sink $sinks {
    set instance [[sta::sta_to_db_pin $sink] getInst]
    if { [[$instance getMaster] isBlock] } {
      if { $name eq "clk_core" && [string match u_tile* [$instance getName]] } {
        lappend tiles $sink
      }
    } else {
      lappend registers $sink
    }
  }
  if { $name eq "clk_core" } {
    set mean [expr { [tcl::mathop::+ {*}[lmap sink $registers { get_property $sink arrival_max_rise }]] \
      / [llength $registers] }]
    puts [format "FIGURE clock_register_mean_%s_%s_ns %.3f" $name $tag $mean]
    if { ![llength $tiles] } {
      puts "clock_report: FAIL clk_core reaches no tile SRAM in $tag"
      incr failures
    }
    foreach tile $tiles {
      set arrival [get_property $tile arrival_max_rise]
      set advance [expr { $mean - $arrival }]
      if { $corner eq "slow" } {
        set judged [format "window %.2f to %.2f ns" $tile_least $tile_most]
      } else {
        set judged "the window holds at the slow corner"
      }
      puts [format "clock_report: %s at %.3f ns, %.3f ns ahead of the mean register arrival in %s (%s)" \
        [get_full_name $tile] $arrival $advance $tag $judged]
      if { $corner eq "slow" && ($advance < $tile_least || $advance > $tile_most) } {
        puts "clock_report: FAIL tile SRAM clock [get_full_name $tile] [format %.3f $advance] ns ahead, outside its window in $tag"
        incr failures
      }
    }
  }

  # Insertion delay and skew over the register and SRAM clock pins
  set latest ""
  set earliest ""
  foreach sink $sinks {
    if { $sink in $tiles } {
      continue
    }
    set arrival [get_property $sink arrival_max_rise]
    if { $latest eq "" || $arrival > [lindex $latest 0] } {
      set latest [list $arrival $sink]
    }
    if { $earliest eq "" || $arrival < [lindex $earliest 0] } {
      set earliest [list $arrival $sink]
    }
  }
  set insertion [lindex $latest 0]
  set skew [expr { $insertion - [lindex $earliest 0] }]
  puts [format "FIGURE clock_sinks_%s_%s %d" $name $tag [llength $sinks]]
  puts [format "FIGURE clock_insertion_%s_%s_ns %.3f" $name $tag $insertion]
  puts [format "FIGURE clock_min_latency_%s_%s_ns %.3f" $name $tag [lindex $earliest 0]]
  puts [format "FIGURE clock_skew_%s_%s_ns %.3f" $name $tag $skew]
  puts "clock_report: $name $tag latest [get_full_name [lindex $latest 1]], earliest [get_full_name [lindex $earliest 1]]"
  # Spread over every sink, each against its planned arrival, and without
  # the planned advance
  set all_earliest [lindex $earliest 0]
  set planned_latest $insertion
  set planned_earliest [lindex $earliest 0]
  foreach tile $tiles {
    set arrival [get_property $tile arrival_max_rise]
    set all_earliest [expr { min($all_earliest, $arrival) }]
    set planned_latest [expr { max($planned_latest, $arrival + $tile_advance) }]
    set planned_earliest [expr { min($planned_earliest, $arrival + $tile_advance) }]
  }
  set planned_skew [expr { $planned_latest - $planned_earliest }]
  puts [format "FIGURE clock_spread_all_sinks_%s_%s_ns %.3f" $name $tag [expr { $insertion - $all_earliest }]]
  puts [format "FIGURE clock_skew_planned_%s_%s_ns %.3f" $name $tag $planned_skew]
  if { $name eq "clk_core" } {
    puts [format "clock_report: clk_core %s skew %.3f ns against the planned arrivals (tile SRAMs at arrival + %.2f ns), %.3f ns over the sinks other than the tile SRAMs, %.3f ns over every sink without the advance" \
      $tag $planned_skew $tile_advance $skew [expr { $insertion - $all_earliest }]]
    if { $insertion > $core_insertion_limit } {
      puts "clock_report: FAIL clk_core insertion delay [format %.3f $insertion] ns over [format %.2f $core_insertion_limit] ns in $tag"
      incr failures
    }
    if { $corner eq "slow" && $planned_skew > $core_skew_limit } {
      puts "clock_report: FAIL clk_core skew [format %.3f $planned_skew] ns against the planned arrivals over [format %.2f $core_skew_limit] ns in $tag"
      incr failures
    }
    if { $skew > $core_skew_limit } {
      puts "clock_report: FAIL clk_core skew [format %.3f $skew] ns over the sinks other than the tile SRAMs over [format %.2f $core_skew_limit] ns in $tag"
      incr failures
    }
  }

  # Slew at every pin of the tree
  set worst {0 none}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if { $slew > [lindex $worst 0] } {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  puts [format "FIGURE clock_tree_pins_%s_%s %d" $name $tag [llength $pins]]
  puts [format "FIGURE clock_tree_slew_%s_%s_ns %.3f" $name $tag [lindex $worst 0]]
  if { ![dict exists $clock_slew_limits $name] } {
    continue
  }
  incr slew_limited
  set limit [dict get $clock_slew_limits $name]
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if { $slew > $limit } {
      if { $over < 20 } {
        puts [format "clock_report: FAIL slew %.3f ns over %s ns at %s (%s, %s)" $slew $limit [get_full_name $pin] $name $tag]
      }
      incr over
    }
  }
  puts [format "FIGURE clock_tree_slew_over_%s_%s %d" $name $tag $over]
  incr failures $over
}
if { !$slew_limited } {
  puts "clock_report: the $mode constraints set no set_max_transition -clock_path limit, so tree slew is reported and not judged"
}

if { $failures } {
  puts "clock_report: $tag FAIL, $failures misses"
  exit 1
}
puts "clock_report: $tag PASS"
