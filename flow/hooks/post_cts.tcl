# Port budgets follow the built tree, so the constraints are read again
# before timing repair and at_mean_arrival then names a register clock pin.
set ::clock_tree_built 1
read_sdc $::env(WCP_SDC)
estimate_parasitics -placement

source $::env(WCP_FLOW)/sram_clock.tcl

# Root delay of a clock tree, in buffers put in at its port one at a time
# until its mean register arrival at the slow corner meets the reference's
proc delay_clock_root { clock reference } {
  set gap [expr { [mean_clock_arrival $reference slow] - [mean_clock_arrival $clock slow] }]
  set step 0.0
  set buffers {}
  while { $gap > $step / 2 && [llength $buffers] < 24 } {
    set buffer [insert_buffer -net $clock -buffer_cell sg13g2_buf_4 -buffer_name ${clock}_root \
      -net_name ${clock}_root]
    lappend buffers $buffer
    set_dont_touch $buffer
    estimate_parasitics -placement
    set last $gap
    set gap [expr { [mean_clock_arrival $reference slow] - [mean_clock_arrival $clock slow] }]
    set step [expr { $last - $gap }]
  }
  puts [format "clocks: %d buffers at the %s root, mean arrival %+.3f ns from %s" [llength $buffers] \
    $clock [expr { -$gap }] $reference]
}

# The chip divides clk_axi from clk_core and aligns the two at our ports.
# In scan shift the tester drives all three clocks in phase, and the chains
# pass between the domains, so clk_fbus gets the same insertion delay.
delay_clock_root clk_axi clk_core
delay_clock_root clk_fbus clk_core

# Root of the core clock tree beside its port, so that the trunk's first wire
# stays on Metal5 and Metal4
set block [ord::get_db_block]
set clock_port [$block findBTerm clk_core]
set clock_root ""
foreach iterm [[$clock_port getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    set clock_root [$iterm getInst]
  }
}
if { $clock_root eq "" } {
  utl::error FLW 961 "clk_core drives no cell"
}
set port_box [$clock_port getBBox]
$clock_root setLocation [[$block getCoreArea] xMin] [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
$clock_root setPlacementStatus PLACED

source $::env(WCP_FLOW)/rules.tcl
rules_pad_dense_masters

# Setup repair by sizing first, and with buffering only if sizing leaves a
# miss. The full repair rebuilds the buffer trees of nets whose paths meet
# already, the scan enable tree among them, although sizing alone closed
# every end on these estimates (run FN1).
repair_timing_helper -setup -sequence "sizeup,swap"
puts "repair: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns after sizing"
if { [sta::worst_slack_cmd max] < $::env(SETUP_SLACK_MARGIN) } {
  repair_timing_helper -setup
}
repair_timing_helper -hold
detailed_placement

# Trunk cells clear of the grid's stacks, so that each trunk pin can be
# reached straight from Metal4
source $::env(WCP_FLOW)/trunk_stacks.tcl
if { [trunk_legalize_cells [rules_clock_trunk_nets]] } {
  detailed_placement
}
check_placement -verbose

$clock_root setPlacementStatus FIRM
set root_box [$clock_root getBBox]
puts [format "clocks: root %s of clk_core at (%.2f %.2f) um, %.2f um from its port" [$clock_root getName] \
  [expr { double([$root_box xMin]) / [$block getDbUnitsPerMicron] }] \
  [expr { double([$root_box yMin]) / [$block getDbUnitsPerMicron] }] \
  [expr { double([$root_box xMin] - [$port_box xMax] + abs([$root_box yMin] - [$port_box yMin])) / [$block getDbUnitsPerMicron] }]]
