# Foreign bus registers at their edges
#
# The foreign bus (u_fbus) is two register stages from the fbus_in_ pins on
# the north edge to the fbus_out_ pins on the south edge, about 1.9 mm apart.
# Every net of a bit is a two-pin net, so wirelength does not care where along
# the corridor global placement puts its cells, and in run W6 all second stage
# registers stood 750 to 1,960 um from their pins, 50 of them by the north
# pins, and drove that wire through the output path, whose budget is 4.0 ns.
#
# Here every bit's input buffer and first stage register go into the rows by
# its north pin, and its second stage register and output buffer into the
# rows by its south pin, each cell under or over its own pin's x in pin
# order. The strobes' reset gates, of both stages, and the bus reset's fanout
# tree stand by the north pins. The long wire is then the net from the first
# stage (or the second stage's reset gate) down to the second stage, a
# register to register path of a whole clk_fbus period, which the placement
# repair buffers; the strobes' nets, on which the fbus_rst_n pin's path runs
# too, get repeaters of their own.
#
# The cells are found from the ports through the netlist, not by name:
#   fbus_in_ pin -> input buffer -> (reset gate) -> first stage register D
#   fbus_out_ pin <- output buffer <- second stage register Q
# and the first stage register's output must reach the second stage
# register's data input of the same bit, directly or through its reset gate.
# A missing pin, register or link stops the flow.
#
# Called after global placement and before the scan stitch, so that the
# chains are stitched on these places. The cells stay PLACED: legalization
# moves them a few um where a spare module, a padded neighbour or a repair
# buffer needs the room (see the plan, section Foreign bus).

# Rows of the band nearest each edge, kept below this share of their width
set ::fbus_row_fill 0.80
# How far past the first and last pin a band may reach, in um
set ::fbus_band_margin 10.0
# Repeaters of the corridor: master and their most spacing in um (see the
# plan, section Foreign bus)
set ::fbus_repeater sg13g2_buf_8
set ::fbus_repeater_spacing 650.0
# Buffers and gates that may stand between a pin and its register
set ::fbus_path_masters {sg13g2_buf_* sg13g2_and2_* sg13g2_inv_*}

proc fbus_is_path_cell { inst } {
  set name [[$inst getMaster] getName]
  foreach pattern $::fbus_path_masters {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Signal pins of an instance in one direction
proc fbus_iterms { inst direction } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { ($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal]) } {
      lappend found $iterm
    }
  }
  return $found
}

# Loads that the bus drives on a net: input pins and output ports
proc fbus_fanout { net } {
  set count [llength [fbus_loads $net]]
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      incr count
    }
  }
  return $count
}

proc fbus_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Input pins on a net, leaving out scan data pins: the scan swap ties each
# register's own to its output until the stitch, and the stitch joins them
# into chains, neither of which is the bus
proc fbus_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Forward from an input pin's net: the path cells and the register whose D
# pin the bit reaches, or an empty register when there is none
proc fbus_trace_in { net } {
  set path {}
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set loads [fbus_loads $net]
    if { [llength $loads] != 1 } {
      return [list $path ""]
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if { [[$inst getMaster] isSequential] } {
      if { [[$load getMTerm] getName] ne "D" } {
        return [list $path ""]
      }
      return [list $path $inst]
    }
    set outputs [fbus_iterms $inst out]
    if { ![fbus_is_path_cell $inst] || [llength $outputs] != 1 } {
      return [list $path ""]
    }
    lappend path $inst
    set net [[lindex $outputs 0] getNet]
  }
  return [list $path ""]
}

# Backward from an output pin's net: the path cells and the register whose Q
# drives the bit
proc fbus_trace_out { net } {
  set path {}
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set driver [fbus_driver $net]
    if { $driver eq "" } {
      return [list $path ""]
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      if { [[$driver getMTerm] getName] ne "Q" || [fbus_fanout $net] != 1 } {
        return [list $path ""]
      }
      return [list $path $inst]
    }
    set inputs [fbus_iterms $inst in]
    if { ![fbus_is_path_cell $inst] || [llength $inputs] != 1 || [fbus_fanout $net] != 1 } {
      return [list $path ""]
    }
    lappend path $inst
    set net [[lindex $inputs 0] getNet]
  }
  return [list $path ""]
}

# Gate on a second stage register's data input that the first stage register
# of the same bit drives (the strobes' reset gate), or "" when stage1 drives D
# directly; an error when stage1 does not reach stage2 at all
proc fbus_stage2_gate { bit stage1 stage2 } {
  set q [[$stage1 findITerm Q] getNet]
  set d [[$stage2 findITerm D] getNet]
  if { $q eq $d } {
    return ""
  }
  set gate [fbus_driver $d]
  if { $gate ne "" && [fbus_is_path_cell [$gate getInst]] && [fbus_fanout $d] == 1 } {
    foreach input [fbus_iterms [$gate getInst] in] {
      if { [$input getNet] eq $q } {
        return [$gate getInst]
      }
    }
  }
  utl::error FLW 955 "$bit: first stage [$stage1 getName] does not drive second stage [$stage2 getName]"
}

proc fbus_pin_x { bterm } {
  set box [$bterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# Rows from an edge inwards, each with the run of sites that the band may
# use: within the margin around the pins and clear of macros and blockages
proc fbus_band_rows { edge pin_low pin_high } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { round($::fbus_band_margin * $dbu) }]
  set blocked {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] > $pin_low || [$box xMax] < $pin_high } {
      continue
    }
    set low [expr { max([$box xMin], $pin_low - $margin) }]
    set high [expr { min([$box xMax], $pin_high + $margin) }]
    foreach area $blocked {
      lassign $area x1 y1 x2 y2
      if { $y1 >= [$box yMax] || $y2 <= [$box yMin] || $x1 >= $high || $x2 <= $low } {
        continue
      }
      if { $x2 <= ($pin_low + $pin_high) / 2 } {
        set low [expr { max($low, $x2) }]
      } elseif { $x1 >= ($pin_low + $pin_high) / 2 } {
        set high [expr { min($high, $x1) }]
      } else {
        set low $high
      }
    }
    # On the row's site grid
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set low [expr { $origin + (($low - $origin + $site - 1) / $site) * $site }]
    set high [expr { $origin + (($high - $origin) / $site) * $site }]
    lappend rows [list [$box yMin] [$box yMax] $low $high [$row getOrient] $origin $site]
  }
  if { $edge eq "south" } {
    set rows [lsort -integer -index 0 $rows]
  } else {
    set rows [lsort -integer -decreasing -index 0 $rows]
  }
  # Only the unbroken rows from the edge on
  set band {}
  foreach row $rows {
    lassign $row y1 y2 low high
    if { $high - $low < ($pin_high - $pin_low) } {
      break
    }
    lappend band $row
  }
  return $band
}

# Width of a cell with the placement padding of its master, in dbu
proc fbus_width { inst site } {
  set master [$inst getMaster]
  set pad [expr { [$master getName] in $::fbus_padded ? 2 * $::rules_padding_sites * $site : 0 }]
  return [expr { [$master getWidth] + $pad }]
}

# One band: cells {inst x} taken in pin order in turn into its rows, then each
# row packed without overlap around the cells' aims. Returns the rows used.
proc fbus_fill_band { cells rows first label } {
  lassign [lindex $rows $first] y1 y2 low high orient origin site
  set length 0
  foreach cell $cells {
    set length [expr { $length + [fbus_width [lindex $cell 0] $site] }]
  }
  set count [expr { int(ceil(double($length) / ($::fbus_row_fill * ($high - $low)))) }]
  if { $first + $count > [llength $rows] } {
    utl::error FLW 956 "$label: $count rows needed from row $first, only [llength $rows] free rows by the pins"
  }
  set cells [lsort -integer -index 1 $cells]
  for { set r 0 } { $r < $count } { incr r } {
    lassign [lindex $rows [expr { $first + $r }]] y1 y2 low high orient origin site
    set members {}
    for { set i $r } { $i < [llength $cells] } { incr i $count } {
      lassign [lindex $cells $i] inst x
      set width [fbus_width $inst $site]
      set aim [expr { $origin + round(double($x - $width / 2 - $origin) / $site) * $site }]
      lappend members [list $inst $width [expr { min(max($aim, $low), $high - $width) }]]
    }
    # Left to right without overlap, then right to left within the row
    set placed {}
    set cursor $low
    foreach member $members {
      lassign $member inst width aim
      set start [expr { max($aim, $cursor) }]
      lappend placed [list $inst $width $start]
      set cursor [expr { $start + $width }]
    }
    set cursor $high
    for { set i [expr { [llength $placed] - 1 }] } { $i >= 0 } { incr i -1 } {
      lassign [lindex $placed $i] inst width start
      set start [expr { min($start, $cursor - $width) }]
      if { $start < $low } {
        utl::error FLW 957 "$label: row at y = $y1 overfull"
      }
      set cursor $start
      set pad [expr { ($width - [[$inst getMaster] getWidth]) / 2 }]
      $inst setOrient $orient
      $inst setLocation [expr { $start + $pad }] $y1
      $inst setPlacementStatus PLACED
    }
  }
  return $count
}

# Cells of other logic in the band's rows go just past the band, where
# legalization takes them
proc fbus_clear_band { rows used ours } {
  set block [ord::get_db_block]
  set first [lindex $rows 0]
  set last [lindex $rows [expr { $used - 1 }]]
  set y_low [expr { min([lindex $first 0], [lindex $last 0]) }]
  set y_high [expr { max([lindex $first 1], [lindex $last 1]) }]
  set x_low [lindex $first 2]
  set x_high [lindex $first 3]
  set beyond [lindex $rows $used]
  set moved 0
  foreach inst [$block getInsts] {
    if { [dict exists $ours [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMin] >= $y_high || [$box yMax] <= $y_low || [$box xMin] >= $x_high || [$box xMax] <= $x_low } {
      continue
    }
    $inst setLocation [$box xMin] [lindex $beyond 0]
    incr moved
  }
  return $moved
}

# Buffers and inverters that feed only the bus's reset gates (the bus reset's
# fanout tree, port buffer included) go to the middle of their loads, leaves
# first, so that the reset stays by the gates at the north pins
proc fbus_place_reset_tree { gates } {
  set members [dict create]
  foreach gate $gates {
    dict set members [$gate getName] 1
  }
  set tree {}
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [concat $gates $tree] {
      foreach input [fbus_iterms $inst in] {
        set driver [fbus_driver [$input getNet]]
        if { $driver eq "" } {
          continue
        }
        set cell [$driver getInst]
        if { [dict exists $members [$cell getName]] || ![fbus_is_path_cell $cell]
             || [llength [fbus_iterms $cell in]] != 1 || [$cell isFixed] } {
          continue
        }
        set inside 1
        foreach load [fbus_loads [$driver getNet]] {
          if { ![dict exists $members [[$load getInst] getName]] } {
            set inside 0
          }
        }
        if { $inside } {
          dict set members [$cell getName] 1
          lappend tree $cell
          set changed 1
        }
      }
    }
  }
  # Found from the gates back, so the leaves come first
  foreach cell $tree {
    set sum_x 0
    set sum_y 0
    set loads [fbus_loads [[lindex [fbus_iterms $cell out] 0] getNet]]
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $cell setLocation [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]
    $cell setPlacementStatus PLACED
  }
  return [llength $tree]
}

# Repeaters on the corridor net of a strobe bit, from its reset gate by the
# north pins to the second stage register's data pin by the south pins: one
# at the gate and one every fbus_repeater_spacing um down the corridor. The
# path from the fbus_rst_n pin, with its 4.0 ns input delay, runs down this
# net, and placement repair would buffer it only for the gate's load limit,
# with one weak buffer that leaves slews near 1 ns. The data bits' corridor
# nets are register to register paths of a whole period and are left to the
# repair.
proc fbus_buffer_corridor { bit driver stage2 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set d_pin [$stage2 findITerm D]
  lassign [$driver getLocation] x_north y_north
  lassign [$stage2 getLocation] x_south y_south
  set length [expr { double($y_north - $y_south) / $dbu }]
  set count [expr { int(ceil($length / $::fbus_repeater_spacing)) }]
  # From the south up, each new repeater driving the one below it
  set load [get_pins "[$stage2 getName]/D"]
  set repeaters {}
  for { set i [expr { $count - 1 }] } { $i >= 0 } { incr i -1 } {
    set y [expr { $y_north - $i * ($y_north - $y_south) / $count }]
    set x [expr { $x_north + ($x_south - $x_north) * $i / $count }]
    set repeater [insert_buffer -buffer_cell $::fbus_repeater -load_pins $load \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] -buffer_name fbus_repeater]
    set load [get_pins "[get_name $repeater]/A"]
    lappend repeaters [$block findInst [get_name $repeater]]
  }
  # Kept as placed: power recovery would size them down and the setup
  # repair take them out, since the path meets timing without them
  foreach repeater $repeaters {
    $repeater setDoNotTouch 1
  }
  return $count
}

# Delay cell ahead of a first stage register
# With the register beside its pin the input's hold at the fast corner is
# only the port buffer's delay, about 0.06 ns, and the timing ECO could not
# hold its 0.05 ns margin there (runs FB4 and FB5n). A delay cell of about
# 0.3 ns fast and 0.7 ns slow gives the margin by construction, out of more
# than 2.8 ns of input setup slack.
set ::fbus_hold_master sg13g2_dlygate4sd3_1

proc fbus_hold_cell { stage1 x } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set y [lindex [$stage1 getLocation] 1]
  set cell [insert_buffer -buffer_cell $::fbus_hold_master -load_pins [get_pins "[$stage1 getName]/D"] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] -buffer_name fbus_hold]
  set inst [$block findInst [get_name $cell]]
  if { $inst eq "NULL" } {
    utl::error FLW 965 "[$stage1 getName]: no delay cell ahead of its D pin"
  }
  $inst setDoNotTouch 1
  return $inst
}

proc fbus_place { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::fbus_padded {}
  if { [info exists ::env(PLATFORM_DIR)] && [file exists $::env(PLATFORM_DIR)/padded_masters.txt] } {
    set listing [open $::env(PLATFORM_DIR)/padded_masters.txt]
    set ::fbus_padded [split [string trim [read $listing]] \n]
    close $listing
  }
  if { ![info exists ::rules_padding_sites] } {
    set ::rules_padding_sites 1
  }

  # Bits by their ports: every fbus_in_ bit needs its fbus_out_ bit
  set inputs [dict create]
  set outputs [dict create]
  foreach bterm [$block getBTerms] {
    if { [regexp {^fbus_(in|out)_(\w+\[\d+\])$} [$bterm getName] -> side bit] } {
      dict set [expr { $side eq "in" ? "inputs" : "outputs" }] $bit $bterm
    }
  }
  if { ![dict size $inputs] } {
    utl::error FLW 952 "no fbus_in_ ports"
  }
  foreach bit [lsort -unique [concat [dict keys $inputs] [dict keys $outputs]]] {
    if { ![dict exists $inputs $bit] } {
      utl::error FLW 953 "$bit: no pin fbus_in_$bit"
    }
    if { ![dict exists $outputs $bit] } {
      utl::error FLW 953 "$bit: no pin fbus_out_$bit"
    }
  }

  # Each bit's cells, found from its two pins
  set north {}
  set north_delays {}
  set north_registers {}
  set south_delays {}
  set south {}
  set south_registers {}
  set ours [dict create]
  set gates {}
  set corridors {}
  set xs_north {}
  set xs_south {}
  foreach bit [dict keys $inputs] {
    set in_pin [dict get $inputs $bit]
    set out_pin [dict get $outputs $bit]
    if { [$in_pin getNet] eq "NULL" || [$out_pin getNet] eq "NULL" } {
      utl::error FLW 953 "$bit: a pin has no net"
    }
    lassign [fbus_trace_in [$in_pin getNet]] in_path stage1
    if { $stage1 eq "" } {
      utl::error FLW 954 "fbus_in_$bit: no first stage register found from the pin"
    }
    lassign [fbus_trace_out [$out_pin getNet]] out_path stage2
    if { $stage2 eq "" } {
      utl::error FLW 954 "fbus_out_$bit: no second stage register found from the pin"
    }
    if { ![llength $in_path] || ![llength $out_path] } {
      utl::error FLW 958 "$bit: no port buffer between pin and register"
    }
    set gate [fbus_stage2_gate $bit $stage1 $stage2]
    foreach inst [concat $in_path [list $gate]] {
      if { $inst ne "" && [llength [fbus_iterms $inst in]] > 1 } {
        lappend gates $inst
      }
    }
    set in_x [fbus_pin_x $in_pin]
    set out_x [fbus_pin_x $out_pin]
    lappend xs_north $in_x
    lappend xs_south $out_x
    foreach inst $in_path {
      lappend north [list $inst $in_x]
    }
    lappend north_delays [list [fbus_hold_cell $stage1 $in_x] $in_x]
    lappend north_registers [list $stage1 $in_x]
    foreach inst $out_path {
      lappend south [list $inst $out_x]
    }
    # The second stage's reset gate stands by the first stage, so that the
    # bus reset reaches every gate from its north pin without crossing the
    # corridor, and the corridor wire belongs to the register to register
    # path alone
    if { $gate ne "" } {
      lappend north [list $gate $in_x]
    }
    lappend south_registers [list $stage2 $out_x]
    if { $gate ne "" } {
      lappend corridors [list $bit $gate $stage2]
    }
    foreach inst [concat $in_path $out_path [list $stage1 $stage2] [expr { $gate eq "" ? {} : [list $gate] }]] {
      if { [dict exists $ours [$inst getName]] } {
        utl::error FLW 959 "[$inst getName] serves two foreign bus bits"
      }
      if { [$inst isFixed] } {
        utl::error FLW 960 "[$inst getName] is fixed and can't move to its pin"
      }
      dict set ours [$inst getName] 1
    }
  }

  # Buffers and gates in the rows at the edge, registers in the rows past them
  foreach edge {north south} {
    set xs [set xs_$edge]
    set rows [fbus_band_rows $edge [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    # Buffers and gates nearest the pins, the delay cells in rows of their
    # own, since a row of only the wider delay cells would overfill, then
    # the registers
    set logic_rows [fbus_fill_band [set $edge] $rows 0 "$edge buffers"]
    if { [llength [set ${edge}_delays]] } {
      incr logic_rows [fbus_fill_band [set ${edge}_delays] $rows $logic_rows "$edge delay cells"]
    }
    set register_rows [fbus_fill_band [set ${edge}_registers] $rows $logic_rows "$edge registers"]
    set used [expr { $logic_rows + $register_rows }]
    if { $used >= [llength $rows] } {
      utl::error FLW 956 "$edge: no free row past the band"
    }
    set cleared [fbus_clear_band $rows $used $ours]
    set edge_row [lindex $rows 0]
    set inner_row [lindex $rows [expr { $used - 1 }]]
    puts [format "fbus: %s edge, %d buffers and gates in %d rows, %d registers in %d rows, x %.2f to %.2f um, y %.2f to %.2f um, %d other cells moved past the band" \
      $edge [llength [set $edge]] $logic_rows [llength [set ${edge}_registers]] $register_rows \
      [expr { double([lindex $edge_row 2]) / $dbu }] [expr { double([lindex $edge_row 3]) / $dbu }] \
      [expr { double(min([lindex $edge_row 0], [lindex $inner_row 0])) / $dbu }] \
      [expr { double(max([lindex $edge_row 1], [lindex $inner_row 1])) / $dbu }] $cleared]
  }
  set tree [fbus_place_reset_tree $gates]
  set repeaters 0
  foreach corridor $corridors {
    incr repeaters [fbus_buffer_corridor {*}$corridor]
  }
  puts "fbus: $repeaters $::fbus_repeater repeaters on [llength $corridors] corridor nets, at most $::fbus_repeater_spacing um apart"
  puts "fbus: [dict size $inputs] bits placed at their pins, [llength $gates] reset gates by the north pins, $tree cells of their reset tree moved to their loads"
}
