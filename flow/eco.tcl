# Timing ECO on the routed wcp: setup, hold and limit misses that only the
# extracted wires show are repaired in place, in both modes at both corners,
# and the touched nets are routed again.

set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(WCP_ROUTED)
set ::clock_tree_built 1
read_sdc -mode func $::env(WCP_SDC_FUNC)
read_sdc -mode shift $::env(WCP_SDC_SHIFT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Scenes with the parasitics of each corner as sign-off takes them: the
# nominal extraction with the wire capacitance scaled by corner. One nominal
# extraction for all four scenes left the fast corner's wires 12% heavier
# than in sign-off, which showed up to 29 ps of hold that sign-off did not
# see (run H1). The timer keeps what it read under a name, so a new
# extraction comes in under new scene names.
set capacitance_scale {slow 1.12 fast 0.88}

# The nominal extraction is OpenROAD's, from a DEF of the layout, as for the
# views and in sign-off. The router's own extraction leaves out the via
# resistance, so the clock pins behind the trunk's pin stacks and the long
# nets came early in its timer, and it read up to 59 ps more hold slack than
# sign-off at the fast corner on release 4.0's layout.
proc eco_nominal_spef { spef } {
  set def $::env(WCP_ECO)/eco_extract.def
  write_def $def
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [[$inst getMaster] getName]
    }
  }
  set ::env(WCP_DEF) $def
  set ::env(WCP_MACROS) [lsort -unique $macros]
  set ::env(WCP_LOGS) $::env(WCP_ECO)
  set log $::env(WCP_ECO)/eco_extract.log
  if { [catch { exec openroad -no_init -exit -threads 4 $::env(WCP_FLOW)/views_extract.tcl >& $log }] } {
    utl::error FLW 971 "eco: the extraction failed, see $log"
  }
  file rename -force $::env(WCP_ECO)/wcp_nominal.spef $spef
  file delete $def
}

proc eco_scenes { suffix } {
  global capacitance_scale slow_libs fast_libs
  set nominal $::env(WCP_ECO)/eco_nominal.spef
  eco_nominal_spef $nominal
  foreach corner {slow fast} {
    set spef $::env(WCP_ECO)/eco_$corner.spef
    exec python3 $::env(WCP_SPEF_SCALE) $nominal $spef [dict get $capacitance_scale $corner]
    read_spef -name $corner$suffix $spef
    file delete $spef
  }
  file delete $nominal
  foreach mode {func shift} {
    define_scene ${mode}_slow$suffix -mode $mode -liberty $slow_libs -spef slow$suffix
    define_scene ${mode}_fast$suffix -mode $mode -liberty $fast_libs -spef fast$suffix
  }
}

# Margins over what sign-off can still take away once the parasitics match:
# its timer read up to 13 ps less hold than this one in run H1, and up to
# 15 ps less in run F2, on the same parasitics (clk_axi register paths)
set setup_margin 0.05
set hold_margin 0.05

proc eco_figures { stage suffix } {
  global setup_margin hold_margin
  set misses 0
  foreach name {func_slow func_fast shift_slow shift_fast} {
    set scene $name$suffix
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0] slack]
    puts [format "eco: %-6s %-10s setup WNS %7.3f ns, hold WNS %7.3f ns" $stage $name $setup $hold]
    if { $setup < $setup_margin || $hold < $hold_margin } {
      incr misses
    }
  }
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set limits [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]
  puts "eco: $stage limit violations $limits"
  return [expr { $misses + $limits }]
}

eco_scenes ""
set misses [eco_figures before ""]

if { $misses } {
  # Routing layers and capacities as in the flow's global route
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) Metal5
  source $::env(WCP_FLOW)/hooks/pre_global_route.tcl

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  rules_pad_dense_masters
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(WCP_ECO)/eco_route_drc.rpt
  filler_placement $::env(FILL_CELLS)

  # Supply pins of the new cells, by the grid's rules. A layout read back from
  # the trunk patch's DEF has lost those rules, and without them the fill
  # cells of a later pass were left off VDD and VSS.
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
  check_placement

  eco_scenes _routed
  eco_figures after _routed
} else {
  puts "eco: nothing to repair"
}

set_mode func
write_db $::env(WCP_ECO)/6_0_timing.odb
write_sdc $::env(WCP_ECO)/6_1_fill.sdc
