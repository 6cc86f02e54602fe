# Cells and spare pins of a wcp layout, written for scripts/spare_report.py

set root [file dirname [file dirname [file normalize [info script]]]]
set kit $root/build/kit/ihp-sg13g2
foreach name {SPARE_DEF SPARE_OUT} {
  if { ![info exists ::env($name)] } {
    puts "spare_report: $name is not set"
    exit 1
  }
}
if { ![file exists $::env(SPARE_DEF)] } {
  puts "spare_report: missing $::env(SPARE_DEF)"
  exit 1
}

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One line for each instance, and one for each signal pin of a spare
set file [open $::env(SPARE_OUT) w]
puts $file "record\tinstance\tmaster\ttype\tstatus\tx_um\ty_um\tarea_um2\tpin\tdirection\tnet\tnet_pins"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$inst getName]
  puts $file [format "cell\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.4f\t-\t-\t-\t-" $name [$master getName] [$master getType] \
    [$inst getPlacementStatus] [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] \
    [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]]
  if { ![string match spare_* $name] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      set net_name -
      set pins 0
    } else {
      set net_name [$net getName]
      set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
    }
    puts $file "pin\t$name\t[$master getName]\t-\t-\t-\t-\t-\t[$mterm getName]\t[$mterm getIoType]\t$net_name\t$pins"
  }
}
close $file
puts "spare_report: [llength [$block getInsts]] instances written"
