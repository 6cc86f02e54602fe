# Clock insertion delay and skew by clock and corner, registers and SRAMs apart.
# Sourced into a timing run with the trees built and the clocks propagated.

proc clock_pin_arrival { pin scene clock } {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if { [regexp $pattern $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

proc clock_summary { values } {
  set values [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

proc report_clock_trees { } {
  set results {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if { [[$inst getMaster] isBlock] } {
        lappend macros $pin
      } elseif { ![string match *gcp* [[$inst getMaster] getName]] } {
        lappend registers $pin
      }
    }
    foreach scene [sta::scenes] {
      set corner [$scene name]
      set times {}
      foreach pin $registers {
        set time [clock_pin_arrival $pin $corner $name]
        if { $time ne "" } {
          lappend times $time
        }
      }
      if { ![llength $times] } {
        continue
      }
      lassign [clock_summary $times] count low mean high
      set early [llength [lsearch -all -inline -exact [lmap time $times { expr { $time < $mean - 0.3 } }] 1]]
      puts [format "clock %-9s %-5s registers %5d  insertion %.3f to %.3f ns, mean %.3f  skew %.3f ns  %d over 0.3 ns early" \
        $name $corner $count $low $high $mean [expr { $high - $low }] $early]
      dict set results $name $corner [list $low $mean $high]
      foreach pin $macros {
        set time [clock_pin_arrival $pin $corner $name]
        if { $time eq "" } {
          continue
        }
        # Capture registers of the macro's read data, one net away
        set capture {}
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        foreach iterm [$inst getITerms] {
          if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            set master [[$load getInst] getMaster]
            if { [$load isInputSignal] && [$master isSequential] && ![$master isBlock] } {
              set arrival [clock_pin_arrival [get_pins "[get_name [$load getInst]]/CLK"] $corner $name]
              if { $arrival ne "" } {
                lappend capture $arrival
              }
            }
          }
        }
        set against [expr { [llength $capture] ? [tcl::mathop::+ {*}$capture] / [llength $capture] : $mean }]
        puts [format "clock %-9s %-5s   %-44s %.3f ns, %+.3f from its %d capture registers" $name $corner \
          [get_full_name $pin] $time [expr { $time - $against }] [llength $capture]]
      }
    }
  }
  return $results
}
