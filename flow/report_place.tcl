# Placed wcp at the slow corner: utilization, macros, scan chains, setup slack

set results $::env(WCP_RESULTS)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $results/3_place.odb
read_sdc $::env(WCP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match sg13g2_fill* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" [um [$die dx]] [um [$die dy]] \
  [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]
puts [format "placed: %d cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cells $cell_area \
  $macro_area [expr { 100 * ($cell_area + $macro_area) / $core_area }]]

# Macros
puts [format "%-36s %-34s %-6s %9s %9s" Instance Master Orient x y]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts [format "%-36s %-34s %-6s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
      [string map {R0 N MX FS} [$inst getOrient]] [um [$box xMin]] [um [$box yMin]]]
  }
}

# Scan chains, followed from each scan input through repair buffers
proc chain_next { net chain } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq "scan_out\[$chain\]" } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SCD" || ($pin eq "D" && [string match *dllrq* $master]) } {
      lappend found [list cell $inst]
    } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      lappend found {*}[chain_next [[$inst findITerm X] getNet] $chain]
    }
  }
  return $found
}

set chain 0
while { [set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL" } {
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set end "nothing"
  for { set step 0 } { $step < 100000 } { incr step } {
    set found [chain_next $net $chain]
    if { [llength $found] != 1 } {
      break
    }
    lassign [lindex $found 0] kind item
    if { $kind eq "port" } {
      set end $item
      break
    } elseif { $kind ne "cell" } {
      break
    }
    if { [string match *dllrq* [[$item getMaster] getName]] } {
      incr latches
    } else {
      incr flops
    }
    set net [[$item findITerm Q] getNet]
  }
  puts "chain $chain: $flops flops, $latches lockup latches, ends at $end"
  incr chain
}

# Setup slack by clock, with derates and uncertainty from the SDC
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  set worst [find_timing_paths -path_group $name -path_delay max]
  if { [llength $worst] } {
    set wns [format %.3f [get_property [lindex $worst 0] slack]]
  } else {
    set wns none
  }
  puts [format "setup %-9s WNS %8s ns  TNS %10.3f ns  failing endpoints %d" $name $wns $tns [llength $paths]]
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}

# Every cell on both supplies, every endpoint constrained
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr loose
    }
  }
}
if { $loose } {
  puts "$loose cell supply pins without a supply net"
}
check_setup -unconstrained_endpoints

write_def $results/3_place.def
write_verilog $results/3_place.v
