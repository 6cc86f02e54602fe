# Foreign bus output buffers beside their pins
# Nothing holds the foreign bus to its pins, so global placement leaves its
# stages wherever the corridor has room, and about 40 output buffers stood in
# one row 700 um above their pins, each driving its long wire to the south
# edge (the worst IR drop of run W5). Each buffer goes to its pin, and its
# register drives the wire. Legalization places them, and the repair that
# follows buffers the wires that the registers of the northern bits, near
# 1.9 mm away, now drive.
set block [ord::get_db_block]
set bottom [[$block getCoreArea] yMin]
set moved 0
foreach bterm [$block getBTerms] {
  if { ![string match fbus_out_* [$bterm getName]] } {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 981 "[$bterm getName] has no output buffer"
  }
  set buffer [$driver getInst]
  set pin [$bterm getBBox]
  $buffer setLocation [expr { ([$pin xMin] + [$pin xMax] - [[$buffer getMaster] getWidth]) / 2 }] $bottom
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "pins: $moved foreign bus output buffers placed at their pins"
estimate_parasitics -placement
repair_design_helper

# A removal may lower a load's setup slack only while it stays at 0.5 ns or
# more. From these estimates to the routed layout with its clock tree, paths
# lost up to 0.40 ns at 8 ns (the ingress port paths), and the estimates of
# one changed net are off by tens of picoseconds.
source $::env(WCP_FLOW)/unbuffer.tcl
unbuffer_repair_buffers [unbuffer_repair_names] 0.5
