# Timing of a saved stage of wcp in one mode, at the slow and fast corners

set kit $::env(PLATFORM_DIR)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(WCP_DB)
set ::clock_tree_built 1
read_sdc $::env(WCP_SDC)
source $kit/setRC.tcl
set mode $::env(WCP_MODE)

switch $::env(WCP_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  extracted { extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing }
}

# Slack by clock and corner
foreach check {setup hold} delay {max min} {
  foreach corner {slow fast} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set failing [find_timing_paths -path_group $name -path_delay $delay -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $failing {
        set tns [expr { $tns + [get_property $path slack] }]
      }
      set worst [find_timing_paths -path_group $name -path_delay $delay -scenes $corner]
      set wns [expr { [llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none" }]
      puts [format "timing %-5s %-5s %-5s %-9s WNS %8s ns  TNS %9.3f ns  failing %d" $mode $check $corner \
        $name $wns $tns [llength $failing]]
    }
  }
}
foreach check {setup hold} delay {max min} {
  puts "timing $mode $check worst over all groups and corners:"
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
}

# SRAM read paths by macro type, and buffers between SRAM outputs and their
# capture registers
set block [ord::get_db_block]
set sram_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $sram_masters } {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort $sram_masters] {
  set macros [get_cells -filter "ref_name == $master" *]
  foreach corner {slow fast} delay {max min} {
    set path [lindex [find_timing_paths -from $macros -path_delay $delay -scenes $corner -sort_by_slack] 0]
    if { $path eq "" } {
      puts "sram $mode $master $corner $delay: no timed read path"
      continue
    }
    set stages [llength [get_property $path points]]
    puts [format "sram %-5s %-32s %-4s %-3s slack %7.3f ns  %s -> %s, %d points" $mode $master $corner $delay \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $stages]
  }
}
set output_buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { ![$load isOutputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]] } {
        incr output_buffers
      }
    }
  }
}
puts "sram $mode buffers on SRAM outputs: $output_buffers"

# Limits
foreach kind {max_slew max_capacitance max_fanout} {
  with_output_to_variable text { report_check_types -$kind -violators }
  set count [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]
  puts "limits $mode $kind: $count violations"
}

source $::env(WCP_FLOW)/report_clocks.tcl
report_clock_trees

# Cell area and utilization, fill left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match sg13g2_fill* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
puts [format "area: %d cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cells $cell_area $macro_area \
  [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
