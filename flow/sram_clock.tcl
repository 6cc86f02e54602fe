# Early clock for the tile SRAMs
#
# A tile SRAM read takes nearly the whole core period at the slow corner, so
# each tile SRAM is clocked ahead of the mean register arrival by a tap that
# takes its clock pin off an earlier net of the built tree. The tap's first
# cell sits beside a tree cell near the macro, so the net that it taps gains
# only a short stub, and a second cell at the macro's pin may follow. The
# advance aims at WCP_TILE_CLOCK_ADVANCE and must fall inside
# WCP_TILE_CLOCK_WINDOW (least and most advance, ns), or the flow stops.
# Arrivals are late arrivals at the slow corner, as in the clock report.

set tile_advance $::env(WCP_TILE_CLOCK_ADVANCE)
lassign $::env(WCP_TILE_CLOCK_WINDOW) tile_least tile_most
set block [ord::get_db_block]

# Buffers and inverters of the core clock tree from its port, taps left out
proc tile_clock_tree_cells { } {
  set block [ord::get_db_block]
  set cells {}
  set queue [list [[$block findBTerm clk_core] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      set lib_cell [lindex [get_lib_cells -quiet [[$instance getMaster] getName]] 0]
      if { ![$iterm isInputSignal] || [string match clk_core_tile_* [$instance getName]] || $lib_cell eq ""
           || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) } {
        continue
      }
      lappend cells $instance
      lappend queue [[$instance getFirstOutput] getNet]
    }
  }
  return $cells
}

proc tile_clock_register_mean { } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

# Tap cells from a tree net to a tap net, one per entry of kinds (buf or
# inv), the first at a tree cell's place and the others at the pin
proc tile_clock_tap { name net tap_net kinds place pin_place } {
  set block [ord::get_db_block]
  set cells {}
  set input $net
  foreach kind $kinds {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_${kind}_8] ${name}_[llength $cells]]
    $cell setLocation {*}[expr { [llength $cells] ? $pin_place : $place }]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    if { [llength $cells] == [llength $kinds] - 1 } {
      set input $tap_net
    } else {
      set input [odb::dbNet_create $block ${name}_[llength $cells]_out]
      $input setSigType CLOCK
    }
    [$cell findITerm [expr { $kind eq "inv" ? "Y" : "X" }]] connect $input
    lappend cells $cell
  }
  return $cells
}

proc tile_clock_untap { cells } {
  foreach cell $cells {
    set output [[$cell getFirstOutput] getNet]
    odb::dbInst_destroy $cell
    if { [string match *_out [$output getName]] } {
      odb::dbNet_destroy $output
    }
  }
}

# Input nets of tree cells between near and far um of a clock pin that
# arrive 0.05 to 0.45 ns before the aim, the nearest six first
proc tile_clock_candidates { pin_x pin_y leaf_net near far aim } {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set candidates {}
  foreach cell [tile_clock_tree_cells] {
    if { [[$cell getFirstOutput] getNet] eq $leaf_net } {
      continue
    }
    lassign [$cell getLocation] x y
    set distance [expr { double(abs($x - $pin_x) + abs($y - $pin_y)) / $microns }]
    foreach term [$cell getITerms] {
      if { [$term isInputSignal] } {
        set input $term
      }
    }
    set rise [get_property [sta::db_to_sta_pin $input] arrival_max_rise]
    set fall [get_property [sta::db_to_sta_pin $input] arrival_max_fall]
    set arrival [expr { min($rise, $fall) }]
    if { $distance >= $near && $distance <= $far && $arrival <= $aim - 0.05 && $arrival >= $aim - 0.45 } {
      lappend candidates [list $distance [$input getNet] [expr { $fall < $rise }] [$cell getLocation]]
    }
  }
  return [lrange [lsort -real -index 0 $candidates] 0 5]
}

# Tile SRAM clock pins among the core clock's sinks
set tile_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set instance [[sta::sta_to_db_pin $pin] getInst]
  if { [[$instance getMaster] isBlock] && [string match u_tile* [$instance getName]] } {
    lappend tile_pins $pin
  }
}
if { [llength $tile_pins] != 4 } {
  utl::error FLW 962 "found [llength $tile_pins] tile SRAM clock pins on clk_core, not 4"
}

# Candidate taps are the input nets of tree cells within 300 um of the
# macro's clock pin that arrive 0.05 to 0.45 ns before the aim. The nearest
# six are tried with one and with two tap cells of each size, and the tap
# closest to the aim is kept. A tap whose pin slew would pass the tree's own
# at the registers is passed by. Where the tree has no such net that near
# (one tile SRAM of release 7.0's placement had the nearest 351 um away, and
# the nearer nets all arrived late), the cells from 300 to 450 um are tried
# next; the second tap cell then stands at the pin and drives its stub.
set reaches {0.0 300.0 450.0}
set slew_limit 0.15
set register_mean [tile_clock_register_mean]
set aim [expr { $register_mean - $tile_advance }]
set tap_number 0
foreach pin $tile_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set leaf_net [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set tap_name clk_core_tile_$tap_number
  set tap_net [odb::dbNet_create $block $tap_name]
  $tap_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $tap_net
  set best {}
  foreach near [lrange $reaches 0 end-1] far [lrange $reaches 1 end] {
    foreach candidate [tile_clock_candidates $pin_x $pin_y $leaf_net $near $far $aim] {
      lassign $candidate distance net inverted place
      set first [expr { $inverted ? "inv" : "buf" }]
      foreach kinds [list $first [list $first buf]] {
        set cells [tile_clock_tap $tap_name $net $tap_net $kinds $place [list $pin_x $pin_y]]
        estimate_parasitics -placement
        foreach first_size {4 8 16} {
          foreach last_size [expr { [llength $kinds] > 1 ? {4 8} : {none} }] {
            set sizes [lrange [list $first_size $last_size] 0 [llength $kinds]-1]
            foreach cell $cells kind $kinds size $sizes {
              $cell swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$size]
            }
            set advance [expr { $register_mean - [get_property $pin arrival_max_rise] }]
            if { [get_property $pin slew_max] <= $slew_limit
                 && ($best eq "" || abs($advance - $tile_advance) < abs([lindex $best 0] - $tile_advance)) } {
              set best [list $advance $net $kinds $sizes $place $distance]
            }
          }
        }
        tile_clock_untap $cells
      }
    }
    if { $best ne "" } {
      break
    }
  }
  if { $best eq "" } {
    utl::error FLW 963 "no tree net within [lindex $reaches end] um of [get_full_name $pin] can be tapped for its advance"
  }

  lassign $best advance net kinds sizes place distance
  set cells [tile_clock_tap $tap_name $net $tap_net $kinds $place [list $pin_x $pin_y]]
  foreach cell $cells kind $kinds size $sizes {
    $cell swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$size]
    set_dont_touch [get_cells [$cell getName]]
    set_dont_touch [get_nets [[[$cell getFirstOutput] getNet] getName]]
  }
  puts [format "clocks: %s taps %s %.0f um away through %s" [get_full_name $pin] [$net getName] $distance \
    [join [lmap cell $cells { [$cell getMaster] getName }] ", "]]

  # Tree cells left without a load once the pin has moved
  set net $leaf_net
  while { [llength [$net getITerms]] == 1 && [set driver [$net getFirstOutput]] ne "NULL" } {
    set cell [$driver getInst]
    foreach term [$cell getITerms] {
      if { [$term isInputSignal] } {
        set next [$term getNet]
      }
    }
    puts "clocks: [$cell getName] drives nothing after the tap and is removed"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $next
  }
  incr tap_number
}
estimate_parasitics -placement

# Advance of each tile SRAM against the mean register arrival
set register_mean [tile_clock_register_mean]
foreach pin $tile_pins {
  set advance [expr { $register_mean - [get_property $pin arrival_max_rise] }]
  puts [format "clocks: %s %.3f ns ahead of the mean register arrival, slew %.3f ns (window %.2f to %.2f ns)" \
    [get_full_name $pin] $advance [get_property $pin slew_max] $tile_least $tile_most]
  if { $advance < $tile_least || $advance > $tile_most } {
    utl::error FLW 964 "the tile SRAM clock at [get_full_name $pin] is [format %.3f $advance] ns ahead, outside its window"
  }
}
