source $::env(WCP_FLOW)/rules.tcl
rules_pad_dense_masters
