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
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Margins over what sign-off's own extraction may take away
set setup_margin 0.05
set hold_margin 0.08

proc eco_figures { stage } {
  global setup_margin hold_margin
  set misses 0
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0] slack]
    puts [format "eco: %-6s %-10s setup WNS %7.3f ns, hold WNS %7.3f ns" $stage $scene $setup $hold]
    if { $setup < $setup_margin || $hold < $hold_margin } {
      incr misses
    }
  }
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set limits [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]
  puts "eco: $stage limit violations $limits"
  return [expr { $misses + $limits }]
}

extract_parasitics -ext_model_file $rules -for_timing
set misses [eco_figures before]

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
  global_connect
  check_placement

  extract_parasitics -ext_model_file $rules -for_timing
  eco_figures after
} else {
  puts "eco: nothing to repair"
}

set_mode func
write_db $::env(WCP_ECO)/6_0_timing.odb
write_sdc $::env(WCP_ECO)/6_1_fill.sdc
