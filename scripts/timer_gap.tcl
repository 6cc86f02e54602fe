# Slack of the routed wcp at chosen endpoints, as the ECO stage times it

foreach name {WCP_LAYOUT GAP_PARASITICS GAP_OUT SLOW_LIB_FILES FAST_LIB_FILES WCP_SDC_FUNC WCP_SDC_SHIFT PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    puts "timer_gap: $name is not set"
    exit 1
  }
}
set kit $::env(PLATFORM_DIR)
set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach file [concat $slow_libs $fast_libs $::env(WCP_LAYOUT) $::env(WCP_SDC_FUNC) $::env(WCP_SDC_SHIFT)] {
  if { ![file readable $file] } {
    puts "timer_gap: missing $file"
    exit 1
  }
}

# Libraries and layout
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
if { [file extension $::env(WCP_LAYOUT)] eq ".def" } {
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_lef $kit/lef/$macro.lef
  }
  read_def $::env(WCP_LAYOUT)
} else {
  read_db $::env(WCP_LAYOUT)
}

# Modes and scenes
set ::clock_tree_built 1
read_sdc -mode func $::env(WCP_SDC_FUNC)
read_sdc -mode shift $::env(WCP_SDC_SHIFT)
source $kit/setRC.tcl

# Parasitics: the router's nominal extraction for all scenes (the ECO stage
# of release 2.0), that extraction scaled by corner (release 3.0 and 4.0),
# OpenROAD's extraction scaled by corner as the ECO stage now takes it, or
# one SPEF file for each corner
if { $::env(GAP_PARASITICS) in {scaled openroad} } {
  set nominal $::env(GAP_OUT).nominal.spef
  if { $::env(GAP_PARASITICS) eq "scaled" } {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $nominal
  } else {
    set def $::env(GAP_OUT).def
    write_def $def
    set ::env(WCP_DEF) $def
    set ::env(WCP_MACROS) {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
    set ::env(WCP_LOGS) [file dirname $::env(GAP_OUT)]
    if { [catch { exec openroad -no_init -exit -threads 4 [file dirname [info script]]/../flow/views_extract.tcl \
                    >& $::env(GAP_OUT).extract.log }] } {
      puts "timer_gap: the extraction failed, see $::env(GAP_OUT).extract.log"
      exit 1
    }
    file rename -force $::env(WCP_LOGS)/wcp_nominal.spef $nominal
    file delete $def
  }
  set file [open [file dirname [info script]]/../flow/eco.tcl]
  set found [regexp -line {^set capacitance_scale \{(.*)\}$} [read $file] -> scale]
  close $file
  if { !$found } {
    puts "timer_gap: no capacitance_scale in the ECO script"
    exit 1
  }
  foreach corner {slow fast} {
    set ::env(GAP_SPEF_[string toupper $corner]) $::env(GAP_OUT).$corner.spef
    exec python3 [file dirname [info script]]/views_spef.py $nominal $::env(GAP_OUT).$corner.spef [dict get $scale $corner]
  }
  file delete $nominal
  set ::env(GAP_PARASITICS) spef
}
switch $::env(GAP_PARASITICS) {
  extract {
    define_scene func_slow -mode func -liberty $slow_libs
    define_scene func_fast -mode func -liberty $fast_libs
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
  }
  spef {
    foreach corner {slow fast} {
      set file $::env(GAP_SPEF_[string toupper $corner])
      if { ![file readable $file] } {
        puts "timer_gap: missing $file"
        exit 1
      }
      read_spef -name $corner $file
      if { [info exists nominal] } {
        file delete $file
      }
    }
    define_scene func_slow -mode func -liberty $slow_libs -spef slow
    define_scene func_fast -mode func -liberty $fast_libs -spef fast
    define_scene shift_slow -mode shift -liberty $slow_libs -spef slow
    define_scene shift_fast -mode shift -liberty $fast_libs -spef fast
  }
  default {
    puts "timer_gap: GAP_PARASITICS is extract, scaled, openroad or spef, not $::env(GAP_PARASITICS)"
    exit 1
  }
}

set scenes {func_slow func_fast shift_slow shift_fast}
set count 50
if { [info exists ::env(GAP_COUNT)] } {
  set count $::env(GAP_COUNT)
}

proc endpoint_slack { scene delay endpoint } {
  if { [string first / $endpoint] >= 0 } {
    set pins [get_pins -quiet $endpoint]
  } else {
    set pins [get_ports -quiet $endpoint]
  }
  if { [llength $pins] != 1 } {
    puts "timer_gap: no endpoint $endpoint"
    exit 1
  }
  set path [lindex [find_timing_paths -to $pins -path_delay $delay -scenes $scene -sort_by_slack] 0]
  if { $path eq "" } {
    return none
  }
  return [format %.4f [get_property $path slack]]
}

# Worst endpoints of each scene, and the listed ones
set out [open $::env(GAP_OUT) w]
foreach scene $scenes {
  foreach delay {min max} check {hold setup} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 [expr { $count - 1 }]] {
      puts $out [format "worst %s %s %s %.4f" $scene $check \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
if { [info exists ::env(GAP_ENDPOINTS)] } {
  set file [open $::env(GAP_ENDPOINTS)]
  set listed 0
  foreach line [split [read $file] \n] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { [llength $line] != 3 || [lindex $line 0] ni $scenes || [lindex $line 1] ni {hold setup} } {
      puts "timer_gap: unread endpoint line '$line'"
      exit 1
    }
    lassign $line scene check endpoint
    set delay [expr { $check eq "hold" ? "min" : "max" }]
    puts $out "listed $scene $check $endpoint [endpoint_slack $scene $delay $endpoint]"
    incr listed
  }
  close $file
  if { $listed == 0 } {
    puts "timer_gap: $::env(GAP_ENDPOINTS) lists no endpoint"
    exit 1
  }
}
close $out

# Paths to look at in full
if { [info exists ::env(GAP_DETAIL)] } {
  foreach endpoint $::env(GAP_DETAIL) {
    report_checks -to [get_pins $endpoint] -path_delay min -scenes func_fast -format full_clock_expanded \
      -fields {cap slew} -digits 4
  }
}
puts "timer_gap: done"
