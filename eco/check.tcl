# Spliced layout of an ECO read back, checked by the router for rules,
# wiring and antennas, and saved as the fill stage of its flow variant

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(WCP_ECO_WORK)/eco.def

# The reserved Metal5 tracks, as the flow keeps them in its database
source $::env(WCP_FLOW)/rules.tcl
rules_reserve_metal5

# Rule check of the router, from the tools' layer
set ::env(WCP_TRUNK) $::env(WCP_ECO_WORK)
source $::env(WCP_ROUTER_CHECK)

# Antennas, which the ECO can mend only with metal. Both checks report
# before the stage stops on either.
set antenna_nets [check_antennas -report_file $::env(WCP_ECO_WORK)/antenna.rpt]
if { ![string is integer -strict $antenna_nets] } {
  utl::error FLW 995 "the antenna check gave no count ($antenna_nets)"
}
puts "eco: router check $::router_violations violations and wiring faults, antenna check $antenna_nets nets in violation"
if { $::router_violations || $antenna_nets } {
  utl::error FLW 994 "the ECO layout has $::router_violations routing violations and wiring faults and $antenna_nets nets\
with antenna violations, see $::env(WCP_ECO_WORK)"
}
write_db $::env(WCP_ECO)/6_1_fill.odb
