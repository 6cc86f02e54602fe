# wcp synthesis at the slow corner
# Arguments: output folder, flat or units, then the RTL files in dependency order.

set out [lindex $argv 0]
set build [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
}

set_thread_count 4

# Libraries
# The cell library comes first because it sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Cells kept out of the logic
# Scan flops come in by the layout flow's scan step, and the only clock
# gates are those that the RTL instantiates behind wcp_clock_gate. The tie
# cells give constants alone.
set_dont_use -quiet {
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp
  sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_*
}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# Rules for the sign-off checks
# Registers keep their RTL names and polarity, so that the register-by-register
# comparison with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
# The units build keeps every module apart, only to count cells by unit.
if {$build eq "units"} {
  set_keep_hierarchy -all
}
read_rtl -top wcp {*}$sources
read_sdc -read_dir /opt/signoff constraints/wcp_func.sdc

synthesize -stages $out/stages

# Results
write_netlist $out/wcp.v
report_results
report_cell_usage
stat
report_checks -path_count 5
report_wns
report_tns
