# Final netlist of wcp
# Fill cells hold no device and stay out. Antenna diodes stay in, since the
# parasitics and the GDS hold them too.

read_db $::env(WCP_DB)
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE_SPACER" } {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $::env(WCP_VIEWS)/wcp.v
