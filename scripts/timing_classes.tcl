# Setup and hold endpoints of wcp by class, at one corner, in one session
# Environment: TC_LAYOUT (DEF or a database the timer reads), TC_CORNER
# (slow or fast), TC_PARASITICS (a SPEF file, placement, global_routing or
# extract, the kit's nominal extraction of a routed database), TC_OUT (prefix
# of the reports), CORE_PERIOD_NS (the grade), PLATFORM_DIR, and the corner's
# SLOW_LIB_FILES or FAST_LIB_FILES.
foreach name {TC_LAYOUT TC_CORNER TC_PARASITICS TC_OUT CORE_PERIOD_NS PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    puts "timing_classes: $name is not set"
    exit 1
  }
}
set kit $::env(PLATFORM_DIR)
set corner $::env(TC_CORNER)
set libs $::env([string toupper $corner]_LIB_FILES)
set root [file normalize [file dirname [info script]]/..]
foreach file [concat $libs $::env(TC_LAYOUT)] {
  if { ![file readable $file] } {
    puts "timing_classes: missing $file"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
if { [file extension $::env(TC_LAYOUT)] eq ".def" } {
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_lef $kit/lef/$macro.lef
  }
  read_def $::env(TC_LAYOUT)
} else {
  read_db $::env(TC_LAYOUT)
}
set ::clock_tree_built 1
read_sdc $root/constraints/wcp_func.sdc
source $kit/setRC.tcl
if { $::env(TC_PARASITICS) eq "placement" } {
  estimate_parasitics -placement
} elseif { $::env(TC_PARASITICS) eq "global_routing" } {
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
} elseif { $::env(TC_PARASITICS) eq "extract" } {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
} else {
  read_spef $::env(TC_PARASITICS)
}

# Every endpoint within 3 ns of failing, one line each, and the 20 worst
# paths of the whole design with their stages
foreach check {setup hold} delay {max min} {
  set out $::env(TC_OUT).$check
  report_checks -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 3.0 -format end > $out.end
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 3 > $out.paths
  puts "timing_classes: $corner $check worst"
  report_worst_slack -$delay -digits 3
}

# Start points of the failing and near endpoints
set out [open $::env(TC_OUT).starts w]
foreach check {setup hold} delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 3.0] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set capture [get_property [get_property $path endpoint_clock] full_name]
    puts $out [format "%s\t%s\t%s\t%s\t%s\t%.4f" $check $start $end [get_property [get_property $path startpoint_clock] full_name] $capture [get_property $path slack]]
  }
}
close $out
puts "timing_classes: done"
