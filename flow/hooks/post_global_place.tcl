source $::env(WCP_FLOW)/scan.tcl
scan_stitch
