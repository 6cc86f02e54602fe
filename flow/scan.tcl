# Full scan for wcp: flop swap after the floorplan, stitching after global placement

set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set ::scan_chains 8
set ::scan_lockup sg13g2_dllrq_1
set ::scan_tie_high sg13g2_tiehi
set ::scan_out_buffer sg13g2_buf_2
set ::scan_bands 16
# First stages of the reset synchronizers, which no chain may end on
set ::scan_no_chain_end {{^u_rst_(core|axi)[./](stage1_n|stage_n\\?\[0\\?\])}}

proc scan_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 921 "no port $name"
  }
  return [$bterm getNet]
}

proc scan_is_flop { inst } {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Swap every flop for its scan twin. scan_replace is not used because it
# crashes once the power grid exists, so the swap is made in the database.
proc scan_swap { } {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [scan_port_net scan_en]
  set swapped 0
  set plain 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![dict exists $scan_twins $name] } {
      if { [string match sg13g2_df* $name] } {
        incr plain
      }
      continue
    }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
    dict for {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    # Until the chains are stitched, scan data comes from the flop's own output
    set data [expr { [dict exists $connections Q] ? [dict get $connections Q] : [dict get $connections D] }]
    [$twin findITerm SCD] connect $data
    incr swapped
  }
  if { $plain } {
    utl::error FLW 922 "$plain flops have no scan twin"
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# Clock port behind a flop, through clock gates and buffers
proc scan_clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set level 0 } { $level < 32 && $net ne "NULL" } { incr level } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set next [$driver findITerm CLK]
    if { $next eq "NULL" } {
      set next [$driver findITerm A]
    }
    if { $next eq "NULL" } {
      break
    }
    set net [$next getNet]
  }
  utl::error FLW 923 "no clock port found behind [$inst getName]"
}

proc scan_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_new_cell { master_name name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_connect { iterm net } {
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch by location: flops sorted by clock domain, then along a serpentine
# of horizontal bands, and cut into chains of equal length.
proc scan_stitch { } {
  global scan_chains scan_lockup scan_tie_high scan_out_buffer scan_bands scan_no_chain_end
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band_height [expr { [$die dy] / $scan_bands + 1 }]

  # The foreign bus flops stand between the other two domains, so that no
  # chain ends on them: scan_out is timed against clk_core, and clk_fbus is
  # asynchronous to it.
  set keyed {}
  set domains {clk_core clk_fbus clk_axi}
  foreach inst [$block getInsts] {
    if { ![scan_is_flop $inst] } {
      continue
    }
    set domain [scan_clock_port $inst]
    if { $domain ni $domains } {
      lappend domains $domain
    }
    lassign [scan_location $inst] x y
    set band [expr { $y / $band_height }]
    # The foreign bus flops stand at the top and bottom of the corridor
    # (flow/fbus_place.tcl), and they run from the top band down, so that
    # the chain comes to them where the core domain's flops end and leaves
    # them where the AXI domain's begin
    if { $domain eq "clk_fbus" } {
      set band [expr { $scan_bands - 1 - $band }]
    }
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list [lsearch $domains $domain] $band $along $inst $domain]
  }
  set ordered [lsort -integer -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set total [llength $ordered]
  if { $total < $scan_chains } {
    utl::error FLW 924 "only $total scan flops"
  }

  set tie ""
  set lockups 0
  set start 0
  set lengths {}
  for { set chain 0 } { $chain < $scan_chains } { incr chain } {
    set end [expr { ($chain + 1) * $total / $scan_chains }]
    set members [lrange $ordered $start [expr { $end - 1 }]]
    set start $end

    # A chain never ends on a synchronizer's first stage
    set last [lindex $members end 3]
    foreach pattern $scan_no_chain_end {
      if { [regexp $pattern [$last getName]] } {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      }
    }

    # Buffer at the scan_in port, so that no port meets a flop directly
    set port_net [scan_port_net "scan_in\[$chain\]"]
    set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set core [$block getCoreArea]
    set buffer [scan_new_cell $scan_out_buffer "scan_in_buffer_$chain" [$port_box xMin] [$core yMin]]
    set previous_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $previous_net
    set previous_domain ""
    set previous_clock ""
    foreach member $members {
      lassign $member domain_index band along inst domain
      if { $previous_domain ne "" && $domain ne $previous_domain } {
        # Lockup latch, open while the launching clock is low
        if { $tie eq "" } {
          lassign [scan_location $inst] x y
          set tie [scan_new_cell $scan_tie_high scan_lockup_tie $x $y]
          set tie_net [odb::dbNet_create $block scan_lockup_tie_high]
          [$tie findITerm L_HI] connect $tie_net
        }
        lassign [scan_location $inst] x y
        set latch [scan_new_cell $scan_lockup "scan_lockup_$lockups" $x $y]
        set latch_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect $previous_clock
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm Q] connect $latch_net
        set previous_net $latch_net
        incr lockups
      }
      scan_connect [$inst findITerm SCD] $previous_net
      set previous_net [scan_output_net $inst]
      set previous_domain $domain
      set previous_clock [[$inst findITerm CLK] getNet]
    }

    # The port's tie cell gives way to a buffer from the last flop
    set port_net [scan_port_net "scan_out\[$chain\]"]
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        $iterm disconnect
        if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
          set loads 0
          foreach other [$driver getITerms] {
            if { [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" } {
              incr loads
            }
          }
          if { !$loads } {
            odb::dbInst_destroy $driver
          }
        }
      }
    }
    lassign [scan_location [lindex $members end 3]] x y
    set buffer [scan_new_cell $scan_out_buffer "scan_out_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $port_net
    lappend lengths [llength $members]
  }

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan: $total scan flops in $scan_chains chains, lengths [join $lengths { }], $lockups lockup latches"
  if { $longest > 1.1 * $shortest } {
    utl::error FLW 925 "scan chains differ by more than 10%"
  }
  global_connect
}
