# Timing of wcp from the hand-off views alone, one mode at one corner of one grade

set timer $::env(WCP_TIMER)
set mode $::env(WCP_MODE)
set corner $::env(WCP_CORNER)
set grade $::env(WCP_GRADE)
set views $::env(WCP_VIEWS)
set kit $::env(PLATFORM_DIR)

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro $::env(WCP_MACROS) {
  read_lef $kit/lef/$macro.lef
}
foreach lib $::env(WCP_LIBS) {
  read_liberty $lib
}
read_verilog $views/wcp.v
link_design wcp
read_spef $views/wcp_$corner.spef
read_sdc $views/wcp_${mode}_${grade}_$corner.sdc

# Every driver of a load must have its wires, and every endpoint a constraint.
# Unused SRAM outputs and spare buffer outputs drive no load and have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  utl::error FLW 941 "the parasitic annotation report could not be read"
}
set missing 0
foreach line [split $annotation \n] {
  if { ![regexp {^\s+(\S+/\S+)\s*$} $line -> name] } {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if { $net in {"" NULL} } {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if { [llength $loads] + [llength $outputs] > 0 } {
    puts "views_check: no parasitics on the loaded net of $name"
    incr missing
  }
}
puts "views_check: $timer $mode $corner parasitics: $unannotated drivers without wires, $missing of them loaded, $partial in part"
if { $missing != 0 || $partial != 0 } {
  utl::error FLW 942 "$missing loaded nets lack parasitics from wcp_$corner.spef"
}

# The divider of clk_axi lies outside the block, so its generated clock has no
# path from its master here, and the timer's warning on it is no gap.
set report $::env(WCP_LOGS)/check_${timer}_${mode}_${grade}_${corner}_gaps.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set input [open $report]
set gaps [read $input]
close $input
regsub -all -line {^.*STA-1062.*$} $gaps {} gaps
# Spare flops have their clock pin tied, so the timer lists them as
# unclocked. Any other unclocked pin is still a gap.
set spares [regsub -all -line {^\s*spare_\d{3}_dff_\d+/CLK\s*$} $gaps {} gaps]
if { [regexp -line {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $gaps -> unclocked]
     && $unclocked == $spares } {
  regsub -all -line {^Warning: There (?:are|is) \d+ unclocked register/latch pins?\.$} $gaps {} gaps
}
puts $gaps
if { [regexp {\S} $gaps] } {
  utl::error FLW 943 "the hand-off constraints leave gaps in $mode at $corner at $grade MHz"
}

# Worst slack of each path group
foreach side {max min} label {setup hold} {
  set report $::env(WCP_LOGS)/check_${timer}_${mode}_${grade}_${corner}_$label.txt
  report_checks -path_delay $side -format slack_only -digits 4 > $report
  set input [open $report]
  set table [read $input]
  close $input
  set groups 0
  foreach line [split $table \n] {
    if { [regexp {^(\S.*\S)\s+(-?\d+\.\d+)\s*$} $line -> group slack] } {
      puts [format "views_check: %s %s %s %s %-10s %9.4f" $timer $mode $corner $label [string map {" " _} $group] $slack]
      incr groups
    }
  }
  if { $groups == 0 } {
    utl::error FLW 944 "no $label paths in $mode at $corner"
  }
}
