# Clock tree cells and sinks of the loaded design, written to $out

set block [ord::get_db_block]
set sinks [dict create]
foreach instance [all_registers -cells] {
  dict set sinks [string map {\\ ""} [get_full_name $instance]] 1
}

proc lib_pin_capacitance { master pin } {
  set lib_pin [get_lib_pins -quiet $master/$pin]
  if { [llength $lib_pin] != 1 } {
    puts "power_corners: no single Liberty pin $master/$pin"
    exit 1
  }
  return [get_property $lib_pin capacitance]
}

set cell_file [open $out/clock_cells.tsv w]
puts $cell_file "instance\tclock\tcell\tkind\tlevel\tparent\tnet\tfanout"
set sink_file [open $out/clock_sinks.tsv w]
puts $sink_file "instance\tpin\tclock\tcell\tlevel\tparent\tgate\tcapacitance_pf"
set tree_nets [dict create]

# Walk from each clock port through every cell that is not a register,
# latch or SRAM. Level counts the cells passed on the way.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
      lappend queue [list [$bterm getNet] 0 PORT -]
    }
  }
  if { ![llength $queue] } {
    puts "power_corners: clock $clock_name has no port net"
    exit 1
  }
  set seen [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net level parent gate
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    dict set tree_nets [$net getName] $clock_name
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [dict exists $sinks [string map {\\ ""} $name]] } {
        puts $sink_file "$name\t$pin\t$clock_name\t$master\t$level\t$parent\t$gate\t[lib_pin_capacitance $master $pin]"
        continue
      }
      set lib_cell [get_lib_cells -quiet $master]
      if { $lib_cell ne "" && [get_property $lib_cell is_buffer] } {
        set kind buffer
      } elseif { $lib_cell ne "" && [get_property $lib_cell is_inverter] } {
        set kind inverter
      } else {
        set kind gate
      }
      set next_gate $gate
      if { $kind eq "gate" } {
        set next_gate $name
      }
      foreach output [$inst getITerms] {
        if { [$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL" } {
          continue
        }
        set output_net [$output getNet]
        set fanout 0
        foreach load [$output_net getITerms] {
          if { [$load getIoType] eq "INPUT" } {
            incr fanout
          }
        }
        puts $cell_file "$name\t$clock_name\t$master\t$kind\t[expr { $level + 1 }]\t$parent\t[$output_net getName]\t$fanout"
        lappend queue [list $output_net [expr { $level + 1 }] $name $next_gate]
      }
    }
  }
}
close $cell_file
close $sink_file

# Routed length of every tree net
report_wire_length -net [get_nets [dict keys $tree_nets]] -detailed_route -file $out/clock_wires.txt
set file [open $out/clock_wires.txt]
set lengths [read $file]
close $file
set file [open $out/clock_wires.tsv w]
puts $file "net\tclock\tlength_um"
set count 0
foreach line [split $lengths \n] {
  if { [regexp {^drt: (\S+) ([0-9.]+) \d+$} $line -> net length] } {
    puts $file "$net\t[dict get $tree_nets $net]\t$length"
    incr count
  }
}
close $file
if { $count != [dict size $tree_nets] } {
  puts "power_corners: wire length of $count of [dict size $tree_nets] clock nets read"
  exit 1
}
