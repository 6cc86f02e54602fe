# Netlist change of a metal-only ECO on a routed wcp database
# The change script (WCP_ECO_CHANGE) finds its cells by query and rewires
# them through the procs below, which record every net that gains or loses a
# pin. Those nets are the only ones routed again.

read_db $::env(WCP_START)
set block [ord::get_db_block]
set eco_changed {}
set eco_taken {}
set eco_cells [llength [$block getInsts]]

# Registers by their RTL name, the part before the first $
proc eco_register { name } {
  return [string map {\\ {}} [lindex [split $name \$] 0]]
}

proc eco_flop { register } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isSequential] && [eco_register [$inst getName]] eq $register } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 981 "[llength $found] flops hold $register, 1 expected"
  }
  return [lindex $found 0]
}

proc eco_pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 982 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 983 "[$net getName] has no driving cell"
}

# The net a signal starts on, behind any repair buffers
proc eco_source { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return $net
    }
    set inst [[eco_driver $net] getInst]
    if { ![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]] } {
      return $net
    }
    set net [eco_pin_net $inst A]
  }
  return $net
}

proc eco_center { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

proc eco_distance { first second } {
  lassign [eco_center $first] x1 y1
  lassign [eco_center $second] x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

proc eco_um { dbu } {
  return [format %.1f [expr { $dbu / double([$::block getDbUnitsPerMicron]) }]]
}

proc eco_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A spare of the fabric is free while every output is open and every input
# is on a tie net. TIE, if given, is the master that must drive each input.
proc eco_spare_free { inst tie } {
  if { [lsearch -exact $::eco_taken $inst] >= 0 } {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net ne "NULL" } {
        return 0
      }
      continue
    }
    if { $net eq "NULL" } {
      return 0
    }
    set driver [[eco_driver $net] getInst]
    set master [[$driver getMaster] getName]
    if { ![string match spare_* [$driver getName]] || ![string match sg13g2_tie* $master]
         || ($tie ne "" && $master ne $tie) } {
      return 0
    }
    incr inputs
  }
  return [expr { $inputs > 0 }]
}

# The free spare of a master matching KIND nearest to the pin NEAR, or ""
proc eco_spare { kind near { tie "" } } {
  set best ""
  set free 0
  foreach inst [$::block getInsts] {
    if { ![string match spare_* [$inst getName]] || ![string match $kind [[$inst getMaster] getName]]
         || ![eco_spare_free $inst $tie] } {
      continue
    }
    incr free
    set distance [eco_distance [lindex [$inst getITerms] 0] $near]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set distance [eco_distance $iterm $near]
      }
    }
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $inst]
    }
  }
  if { $best eq "" } {
    return ""
  }
  lassign $best distance spare
  lappend ::eco_taken $spare
  set inputs {}
  foreach iterm [$spare getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  puts "eco: spare [$spare getName] ([[$spare getMaster] getName], [$spare getPlacementStatus]) with its inputs on\
[join [lsort -unique $inputs] {, }], [eco_um $distance] um from [eco_pin_name $near], of $free free ones"
  return $spare
}

# A spare tie net of MASTER with a load free under MAX_FANOUT, nearest to NEAR, or ""
proc eco_spare_tie { master near max_fanout } {
  set best ""
  foreach inst [$::block getInsts] {
    if { ![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master } {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net eq "NULL" || [llength [$net getITerms]] - 1 >= $max_fanout } {
      continue
    }
    set distance ""
    foreach iterm [$net getITerms] {
      set d [eco_distance $iterm $near]
      if { $distance eq "" || $d < $distance } {
        set distance $d
      }
    }
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $inst $net]
    }
  }
  if { $best eq "" } {
    return ""
  }
  lassign $best distance tie net
  puts "eco: spare [$tie getName] on [$net getName], [eco_um $distance] um from [eco_pin_name $near]"
  return $net
}

proc eco_new_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    utl::error FLW 984 "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Move a pin onto NET; both nets are routed again. Clock and supply nets
# keep their wires, so neither may be one.
proc eco_connect { iterm net } {
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if { $touched ne "NULL" && [$touched getSigType] ne "SIGNAL" } {
      utl::error FLW 988 "[$touched getName] is a [$touched getSigType] net"
    }
  }
  if { $old ne "NULL" } {
    $iterm disconnect
    lappend ::eco_changed [$old getName]
  }
  $iterm connect $net
  lappend ::eco_changed [$net getName]
  puts "eco: [eco_pin_name $iterm] moved from [expr { $old eq "NULL" ? "no net" : [$old getName] }] to [$net getName]"
}

# The change
source $::env(WCP_ECO_CHANGE)

if { [llength [$block getInsts]] != $eco_cells } {
  utl::error FLW 985 "the change left [llength [$block getInsts]] cells, $eco_cells at the start"
}
set eco_changed [lsort -unique $eco_changed]
if { ![llength $eco_changed] } {
  utl::error FLW 986 "the change moved no pin"
}
foreach name $eco_changed {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    utl::error FLW 987 "net $name is left with fewer than two pins"
  }
}
puts "eco: [llength $eco_changed] nets to route, [llength $eco_taken] spares taken"

set listing [open $::env(WCP_ECO_WORK)/changed_nets.txt w]
puts $listing [join $eco_changed \n]
close $listing
write_def $::env(WCP_ECO_WORK)/patched.def
