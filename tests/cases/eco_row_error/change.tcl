# ECO 2 of release 5.1: the row-error event's reset mask input moves to a
# constant 1 from the nearest free spare inverter on a tielo

# The two registers and the event's gate
# In release 5.0 the stretch takes the masked error (row_error & ~reset), and
# the event is an a21o whose B1 is that same masked error, A1 or A2 the
# stretch and the other A input the inverted reset. Its A inputs are
# symmetric, so either may carry the mask.
set stretch [eco_flop u_ingress.error_delayed]
set event [eco_flop u_ingress.row_error_event]
set masked_error [eco_source [eco_pin_net $stretch D]]
set stretch_out [eco_pin_net $stretch Q]
set gate [[eco_driver [eco_source [eco_pin_net $event D]]] getInst]
set gate_master [[$gate getMaster] getName]
if { ![string match sg13g2_a21o_* $gate_master] } {
  utl::error FLW 971 "the event's data input comes from [$gate getName] ($gate_master), not an a21o"
}
if { [eco_source [eco_pin_net $gate B1]] ne $masked_error } {
  utl::error FLW 972 "[$gate getName]/B1 is not the stretch's data input [$masked_error getName]"
}
set mask_pin ""
foreach pin {A1 A2} other {A2 A1} {
  if { [eco_source [eco_pin_net $gate $pin]] eq [eco_source $stretch_out] } {
    set mask_pin [$gate findITerm $other]
  }
}
if { $mask_pin eq "" } {
  utl::error FLW 973 "neither A input of [$gate getName] is the stretch [$stretch_out getName]"
}
puts "eco: stretch [$stretch getName], D [[eco_pin_net $stretch D] getName], Q [$stretch_out getName]"
puts "eco: event [$event getName], D [[eco_pin_net $event D] getName] from [$gate getName] ($gate_master)"
puts "eco: mask [eco_pin_name $mask_pin] on [[$mask_pin getNet] getName]"

# The constant 1
# Each spare tie keeps its one free load for a spare flop's reset pin, so
# the 1 comes from a spare inverter whose input is on its module's tielo,
# and a spare tie-high net with a load to spare only if none is free.
set spare [eco_spare sg13g2_inv_* $mask_pin sg13g2_tielo]
if { $spare ne "" } {
  set one_net [eco_new_net eco2_row_error_mask_one]
  eco_connect [$spare findITerm Y] $one_net
} else {
  set one_net [eco_spare_tie sg13g2_tiehi $mask_pin 8]
  if { $one_net eq "" } {
    utl::error FLW 974 "no free spare inverter on a tielo and no spare tie-high net with a load to spare"
  }
}
eco_connect $mask_pin $one_net
