# Static IR drop of the final wcp layout at one corner, from the power of each instance

foreach name {IR_DEF IR_POWER IR_VOLTAGE IR_OUT} {
  if { ![info exists ::env($name)] } {
    puts "ir_corners: $name is not set"
    exit 1
  }
}
foreach name {IR_DEF IR_POWER} {
  if { ![file readable $::env($name)] } {
    puts "ir_corners: missing $::env($name)"
    exit 1
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $root/build/kit/ihp-sg13g2
if { [info exists ::env(WCP_KIT)] } {
  set kit $::env(WCP_KIT)
}
set out $::env(IR_OUT)
file mkdir $out

# Layout
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# Supply pins on the top supply layer, where the grid is fed
set top_layer TopMetal1
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    puts "ir_corners: the layout has no net $net_name"
    exit 1
  }
  set shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] eq $top_layer } {
          incr shapes
        }
      }
    }
  }
  if { $shapes == 0 } {
    puts "ir_corners: $net_name has no block pin on $top_layer to feed it"
    exit 1
  }
  puts "ir_corners: $net_name fed at $shapes pin shapes on $top_layer"
}

# Power of each instance, as the power report of the same layout gives it
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set file [open $::env(IR_POWER)]
set header [gets $file]
if { $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
  puts "ir_corners: unread header in $::env(IR_POWER): $header"
  exit 1
}
set total 0.0
set count 0
set powered [dict create]
while { [gets $file line] >= 0 } {
  set fields [split $line \t]
  if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
    puts "ir_corners: unread line in $::env(IR_POWER): $line"
    exit 1
  }
  set name [string map {\\ ""} [lindex $fields 0]]
  if { ![dict exists $instances $name] } {
    puts "ir_corners: $name of the power report is not in the layout"
    exit 1
  }
  set inst [dict get $instances $name]
  set power [lindex $fields 5]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  dict set powered $name 1
  set total [expr { $total + $power }]
  incr count
}
close $file

# Every cell but fill, decap and antenna cells must have a power
set missing 0
foreach name [dict keys $instances] {
  set master [[dict get $instances $name] getMaster]
  if { ![dict exists $powered $name] && ![regexp {^sg13g2_(fill|decap|antenna)} [$master getName]] } {
    if { $missing < 5 } {
      puts "ir_corners: $name ([$master getName]) has no power in $::env(IR_POWER)"
    }
    incr missing
  }
}
if { $count == 0 || $missing } {
  puts "ir_corners: $count instances with power, $missing without"
  exit 1
}
puts [format "ir_corners: %d instances, %.3f mW" $count [expr { $total * 1e3 }]]

# Static drop of each rail
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
}
puts "ir_corners: done"
