# ECO 2 on release 5.0's routed wcp: the row-error event's reset mask input
# moves to a constant 1 from the nearest free spare inverter on a tielo

read_db $::env(WCP_START)
set block [ord::get_db_block]
set max_fanout 8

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

proc eco_um { dbu } {
  return [format %.1f [expr { $dbu / double([$::block getDbUnitsPerMicron]) }]]
}

# The two registers and the event's gate
# In the release the stretch takes the masked error (row_error & ~reset), and
# the event is an a21o whose B1 is that same masked error, A1 or A2 the
# stretch and the other A input the inverted reset. Its A inputs are
# symmetric, so either may carry the mask.
set stretch [eco_flop u_ingress.error_delayed]
set event [eco_flop u_ingress.row_error_event]
set masked_error [eco_source [eco_pin_net $stretch D]]
set stretch_out [eco_pin_net $stretch Q]
set gate [[eco_driver [eco_source [eco_pin_net $event D]]] getInst]
set gate_master [[$gate getMaster] getName]
if { ![string match sg13g2_a21o_* $gate_master] } {
  utl::error FLW 984 "the event's data input comes from [$gate getName] ($gate_master), not an a21o"
}
if { [eco_source [eco_pin_net $gate B1]] ne $masked_error } {
  utl::error FLW 985 "[$gate getName]/B1 is not the stretch's data input [$masked_error getName]"
}
set mask_pin ""
foreach pin {A1 A2} other {A2 A1} {
  if { [eco_source [eco_pin_net $gate $pin]] eq [eco_source $stretch_out] } {
    set mask_pin [$gate findITerm $other]
  }
}
if { $mask_pin eq "" } {
  utl::error FLW 986 "neither A input of [$gate getName] is the stretch [$stretch_out getName]"
}
set mask_net [$mask_pin getNet]
puts "eco2: stretch [$stretch getName], D [[eco_pin_net $stretch D] getName], Q [$stretch_out getName]"
puts "eco2: event [$event getName], D [[eco_pin_net $event D] getName] from [$gate getName] ($gate_master)"
puts "eco2: mask [$gate getName]/[[$mask_pin getMTerm] getName] on [$mask_net getName]"

# The constant 1 for the mask input
# Each spare tie keeps its one free load for a spare flop's reset pin, so
# the 1 comes from the nearest free spare inverter whose input is on its
# module's tielo: its output is open in the release and takes the mask input
# alone. A spare tie-high net with room under the limit serves if there is
# no such inverter.
lassign [eco_center $mask_pin] gate_x gate_y
proc eco_distance { iterm } {
  lassign [eco_center $iterm] x y
  return [expr { abs($x - $::gate_x) + abs($y - $::gate_y) }]
}
set best ""
set spare_inverters 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || ![string match sg13g2_inv_* [[$inst getMaster] getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [$inst findITerm Y]
  if { $input eq "NULL" || [$output getNet] ne "NULL" } {
    continue
  }
  set tie [[eco_driver $input] getInst]
  if { [[$tie getMaster] getName] ne "sg13g2_tielo" } {
    continue
  }
  incr spare_inverters
  set distance [eco_distance $output]
  if { $best eq "" || $distance < [lindex $best 0] } {
    set best [list $distance $inst]
  }
}
if { $best ne "" } {
  lassign $best distance spare
  set one_net [odb::dbNet_create $block eco2_row_error_mask_one]
  [$spare findITerm Y] connect $one_net
  puts "eco2: spare inverter [$spare getName] ([[$spare getMaster] getName], [$spare getPlacementStatus]) with its input on\
[[[$spare findITerm A] getNet] getName], [eco_um $distance] um from [$gate getName]/[[$mask_pin getMTerm] getName],\
of $spare_inverters free ones, drives [$one_net getName]"
} else {
  set spare_ties 0
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_tiehi" } {
      continue
    }
    incr spare_ties
    set net [[$inst findITerm L_HI] getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] - 1 >= $max_fanout } {
      continue
    }
    set distance ""
    foreach iterm [$net getITerms] {
      set d [eco_distance $iterm]
      if { $distance eq "" || $d < $distance } {
        set distance $d
      }
    }
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $inst $net]
    }
  }
  if { $best eq "" } {
    utl::error FLW 987 "no free spare inverter on a tielo and no spare tie-high net under $max_fanout loads\
among $spare_ties spare tie-high cells"
  }
  lassign $best distance tie one_net
  puts "eco2: no free spare inverter on a tielo; spare tiehi [$tie getName] on [$one_net getName],\
[eco_um $distance] um from [$gate getName]/[[$mask_pin getMTerm] getName]"
}

# Neither net may be part of a clock tree, whose wires the ECO holds
foreach net [list $mask_net $one_net] {
  if { [$net getSigType] ne "SIGNAL" } {
    utl::error FLW 988 "[$net getName] is a [$net getSigType] net"
  }
}

# The change
$mask_pin disconnect
$mask_pin connect $one_net
puts "eco2: [$gate getName]/[[$mask_pin getMTerm] getName] moved from [$mask_net getName] to [$one_net getName]"

set listing [open $::env(WCP_ECO_WORK)/changed_nets.txt w]
puts $listing [$mask_net getName]
puts $listing [$one_net getName]
close $listing
write_def $::env(WCP_ECO_WORK)/patched.def
