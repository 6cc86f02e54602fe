source $::env(WCP_FLOW)/pins.tcl

source $::env(WCP_FLOW)/rules.tcl
rules_reserve_metal5

source $::env(WCP_FLOW)/scan.tcl
scan_swap
