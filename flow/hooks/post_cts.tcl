# Port budgets follow the built tree, so the constraints are read again
# before timing repair and at_mean_arrival then names a register clock pin.
set ::clock_tree_built 1
read_sdc $::env(WCP_SDC)
estimate_parasitics -placement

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

source $::env(WCP_FLOW)/rules.tcl
rules_pad_dense_masters
repair_timing_helper
detailed_placement
check_placement -verbose
