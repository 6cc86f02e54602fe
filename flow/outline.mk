# Fixed outline of wcp, written by flow/floorplan.tcl (make outline) from the
# frozen netlist: 27840 cells 475614.1 um2, 9 macros 973924.4 um2
export DIE_AREA = 0 0 1431.36 1999.62
export CORE_AREA = 10.08 11.34 1421.28 1988.28
