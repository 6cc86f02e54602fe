# Detailed routing options of an ECO's changed nets that stock OpenROAD does
# not take, sourced by eco/route_nets.tcl. laypnr mends antenna violations
# with metal bridges alone under -bridge_antennas, so that the ECO adds no
# diode cell.
set ::eco_route_args {-bridge_antennas}
