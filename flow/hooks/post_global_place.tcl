source $::env(WCP_FLOW)/sram_registers.tcl
sram_place_registers 20.0

# Foreign bus cells at their pins before the stitch, so that the chains
# take them where they will stand
source $::env(WCP_FLOW)/fbus_place.tcl
fbus_place

source $::env(WCP_FLOW)/scan.tcl
scan_stitch
# Setup repair after the tree took out scan input buffers, and sign-off
# found a scan input on a flop where no hold buffer took the place, so the
# buffers are kept.
for { set chain 0 } { $chain < $::scan_chains } { incr chain } {
  [[ord::get_db_block] findInst scan_in_buffer_$chain] setDoNotTouch 1
}

# Spares after the stitch, so that no chain takes a spare flop
source $::env(WCP_FLOW)/spares.tcl
spares_insert $::env(SPARE_PITCH) $::env(SPARE_DENSE_UNITS) $::env(SPARE_DENSE_CELLS)
