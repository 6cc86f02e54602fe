# Fixed outline of wcp, written by flow/floorplan.tcl (make outline) from the
# frozen netlist of release 1.0 (run P1)
export DIE_AREA = 0 0 1447.20 2022.30
export CORE_AREA = 10.08 11.34 1437.12 2010.96
