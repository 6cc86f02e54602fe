# Synthesis of an ECO's netlist patch at the slow corner, with the same
# cells and register rules as the design's own synthesis
# Arguments: output folder, top module, constraints, then the RTL files.

set out [lindex $argv 0]
set top [lindex $argv 1]
set constraints [lindex $argv 2]
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

set_thread_count 4

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_dont_use -quiet {
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp
  sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_slgcp_1
}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
read_sdc $constraints

synthesize -stages $out/stages

write_netlist $out/$top.v
report_cell_usage
stat
report_checks -path_count 3
report_wns
