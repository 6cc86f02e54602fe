source $::env(WCP_FLOW)/rules.tcl
rules_pad_dense_masters
rules_clock_trunk_layers
