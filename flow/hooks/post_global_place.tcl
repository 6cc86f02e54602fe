source $::env(WCP_FLOW)/sram_registers.tcl
sram_place_registers 20.0

source $::env(WCP_FLOW)/scan.tcl
scan_stitch
