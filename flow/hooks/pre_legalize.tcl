source $::env(WCP_FLOW)/tie_share.tcl
tie_share_macro_pins 8 20.0

source $::env(WCP_FLOW)/rules.tcl
rules_pad_dense_masters
