# Bad input for the ECO stage's antenna check: the row-error gate's A2 pin
# joined to the input of a free spare inverter far along its own rows. The
# new net has no driver, so no diffusion protects either gate, and it is
# routed as one long horizontal wire without antenna repair.

set event [eco_flop u_ingress.row_error_event]
set gate [[eco_driver [eco_source [eco_pin_net $event D]]] getInst]
set pin [$gate findITerm A2]
lassign [eco_center $pin] gate_x gate_y

# The farthest free spare inverter within 20 um of the gate's height
set band [expr { 20 * [$block getDbUnitsPerMicron] }]
set best ""
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || ![string match sg13g2_inv_* [[$inst getMaster] getName]]
       || ![eco_spare_free $inst sg13g2_tielo] } {
    continue
  }
  lassign [eco_center [$inst findITerm Y]] x y
  if { abs($y - $gate_y) > $band } {
    continue
  }
  if { $best eq "" || abs($x - $gate_x) > [lindex $best 0] } {
    set best [list [expr { abs($x - $gate_x) }] $inst]
  }
}
if { $best eq "" } {
  utl::error FLW 975 "no free spare inverter within 20 um of [eco_pin_name $pin] in height"
}
lassign $best distance spare
lappend eco_taken $spare
puts "eco: spare [$spare getName], [eco_um $distance] um along the rows from [eco_pin_name $pin]"

set far_net [eco_new_net eco_antenna_far_one]
eco_connect [$spare findITerm A] $far_net
eco_connect $pin $far_net
