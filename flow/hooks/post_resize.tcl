# The foreign bus cells stand at their pins since global placement
# (flow/fbus_place.tcl), and the repair runs once more before the removal of
# the buffers that serve no limit.
estimate_parasitics -placement
repair_design_helper

# A removal may lower a load's setup slack only while it stays at 0.5 ns or
# more. From these estimates to the routed layout with its clock tree, paths
# lost up to 0.40 ns at 8 ns (the ingress port paths), and the estimates of
# one changed net are off by tens of picoseconds.
source $::env(WCP_FLOW)/unbuffer.tcl
unbuffer_repair_buffers [unbuffer_repair_names] 0.5
