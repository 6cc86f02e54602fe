# Clock leaf nets of wcp by root clock and clock gate, for spare flops that
# an ECO takes: a new register goes on a leaf of its own clock behind the
# same gate, or behind none, with room under the kit's fanout limit of 8.
# Environment: LEAVES_DEF (default: the final layout's DEF).
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $root/build/kit/ihp-sg13g2
set def [expr { [info exists ::env(LEAVES_DEF)] ? $::env(LEAVES_DEF) : "$root/build/flow/results/ihp-sg13g2/wcp/eco/6_final.def" }]
if { ![file exists $def] } {
  puts "clock_leaves: missing $def"
  exit 1
}
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/lef/RM_IHPSG13_*.lef] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set fanout_limit 8

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Root port and the clock gates between it and a net
proc trace { net } {
  set gates {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return [list [[lindex [$net getBTerms] 0] getName] $gates]
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return [list none $gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master] } {
      lappend gates [$inst getName]
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return [list none $gates]
    }
    set net [$input getNet]
  }
  return [list loop $gates]
}

set leaves [dict create]
set parents [dict create]
foreach net [$block getNets] {
  set sinks 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    incr sinks
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"
         && ![string match spare_* [$inst getName]] } {
      set clocked 1
    }
  }
  if { !$clocked } {
    continue
  }
  lassign [trace $net] port gates
  set key "$port [expr { [llength $gates] ? {gated} : {ungated} }]"
  dict lappend leaves $key $sinks
  # Parent net of the leaf driver, where a new leaf cell would go
  set driver [driver_of $net]
  if { $driver ne "" && ![llength $gates] } {
    set input [[$driver getInst] findITerm A]
    if { $input ne "NULL" && [$input getNet] ne "NULL" } {
      set parent [$input getNet]
      dict set parents $port [$parent getName] [expr { [llength [$parent getITerms]] - 1 }]
    }
  }
}

puts [format "%-10s %-8s %7s %14s" clock gating leaves "under $fanout_limit"]
foreach key [lsort [dict keys $leaves]] {
  set loads [dict get $leaves $key]
  set room 0
  foreach count $loads {
    if { $count < $fanout_limit } {
      incr room
    }
  }
  lassign $key port gating
  puts [format "%-10s %-8s %7d %14d" $port $gating [llength $loads] $room]
  puts "FIGURE clock_leaves_${port}_$gating [llength $loads]"
  puts "FIGURE clock_leaves_with_room_${port}_$gating $room"
}
foreach port [lsort [dict keys $parents]] {
  set room 0
  set total 0
  dict for {name loads} [dict get $parents $port] {
    incr total
    if { $loads < $fanout_limit } {
      incr room
    }
  }
  puts "clock_leaves: $port, $total parent nets of ungated leaves, $room with room for one more leaf"
  puts "FIGURE clock_leaf_parents_with_room_$port $room"
}
if { ![dict size $leaves] } {
  puts "clock_leaves: no clock leaf found in $def"
  exit 1
}
