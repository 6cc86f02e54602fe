# Power of the final wcp netlist at one corner, from the workload's activity

foreach name {POWER_DEF POWER_SDC POWER_SPEF POWER_SAIF POWER_SCOPE POWER_CORNER POWER_SRAM_CORNER POWER_OUT} {
  if { ![info exists ::env($name)] } {
    puts "power_corners: $name is not set"
    exit 1
  }
}
foreach name {POWER_DEF POWER_SDC POWER_SPEF POWER_SAIF} {
  if { ![file exists $::env($name)] } {
    puts "power_corners: missing $::env($name)"
    exit 1
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $root/build/kit/ihp-sg13g2
if { [info exists ::env(WCP_KIT)] } {
  set kit $::env(WCP_KIT)
}
set out $::env(POWER_OUT)
file mkdir $out

# Views
set macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_$::env(POWER_CORNER).lib
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
  read_liberty $kit/lib/${macro}_$::env(POWER_SRAM_CORNER).lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Annotation
sta::with_output_to_variable annotation { report_activity_annotation }
set pins 0
set unannotated 0
foreach line [split [string trim $annotation] \n] {
  if { ![regexp {^\s*(\S+)\s+(\d+)$} $line -> origin count] } {
    puts "power_corners: unread annotation line '$line'"
    exit 1
  }
  incr pins $count
  if { $origin eq "unannotated" } {
    set unannotated $count
  }
}
if { $pins == 0 } {
  puts "power_corners: the annotation report counts no pin"
  exit 1
}
sta::with_output_to_variable missing { report_activity_annotation -report_unannotated }
set file [open $out/unannotated.txt w]
puts $file $missing
close $file

# Totals by the timer's own groups
set scene [sta::cmd_scene]
set values [sta::design_power $scene]
if { [llength $values] != 24 } {
  puts "power_corners: design_power gave [llength $values] values, not 24"
  exit 1
}
set file [open $out/power.tsv w]
puts $file "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group {total sequential combinational clock macro pad} {
  set values [lassign $values internal switching leakage total]
  puts $file "$group\t$internal\t$switching\t$leakage\t$total"
}
close $file
set file [open $out/annotation.tsv w]
puts $file "pins\tunannotated"
puts $file "$pins\t$unannotated"
close $file

# Each instance
set file [open $out/instances.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
  if { [get_property $instance liberty_cell] eq "" } {
    continue
  }
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $file "[get_full_name $instance]\t[get_property $instance ref_name]\t$internal\t$switching\t$leakage\t$total"
}
close $file

# Connections and kinds of cell
if { [info exists ::env(POWER_DETAIL)] && $::env(POWER_DETAIL) } {
  set block [ord::get_db_block]
  set file [open $out/pins.tsv w]
  puts $file "net\tinstance\tpin\tdirection"
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    foreach iterm [$net getITerms] {
      puts $file "$name\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
      puts $file "$name\tPORT\t[$bterm getName]\t[$bterm getIoType]"
    }
  }
  close $file

  set registers [dict create]
  foreach instance [all_registers -cells] {
    dict set registers [string map {\\ ""} [get_full_name $instance]] 1
  }
  set file [open $out/kinds.tsv w]
  puts $file "instance\tkind"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isBlock] } {
      puts $file "$name\tsram"
    } elseif { [dict exists $registers [string map {\\ ""} $name]] } {
      puts $file "$name\tregister"
    }
  }
  close $file

  source $root/scripts/clock_tree_report.tcl
}

puts [format "power_corners: %s %.3f mW, %d of %d pins annotated" $::env(POWER_CORNER) \
  [expr { [lindex [sta::design_power $scene] 3] * 1e3 }] [expr { $pins - $unannotated }] $pins]
