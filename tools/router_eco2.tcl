# Detailed routing options of ECO 2 that stock OpenROAD does not take,
# sourced by eco/eco2_route.tcl. laypnr mends antenna violations with metal
# bridges alone under -bridge_antennas, so that the ECO adds no diode cell.
set ::eco2_route_args {-bridge_antennas}
