# wcp scan shift mode

# Clocks
# The tester drives all three clocks at 25 MHz with their rising edges
# together, so clk_axi is not divided in this mode.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]
create_clock -name clk_fbus -period 40.0 [get_ports clk_fbus]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 1.20 [get_clocks {clk_core clk_axi clk_fbus}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_axi clk_fbus}]

# The three clocks reach our ports through separate chip trees, and the edge
# alignment known for clk_core and clk_axi (0.15 ns) is assumed for every
# pair here, added to the capturing clock's uncertainty.
foreach launch {clk_core clk_axi clk_fbus} {
  foreach capture {clk_core clk_axi clk_fbus} {
    if {$launch ne $capture} {
      set_clock_uncertainty -setup 1.35 -from [get_clocks $launch] -to [get_clocks $capture]
      set_clock_uncertainty -hold 0.20 -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Shift holds both test inputs high: every scan flop takes its scan data pin,
# every clock gate is open and the reset ports drive the domains directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Core ports and scan chains
# A chain may start or end in any domain, and all clocks share their edges
# here, so the scan ports are timed against clk_core.
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {bf_valid bf_data* bf_row_last bf_ping_last rec_ready rst_core_n scan_in*}]
set core_outputs [get_ports {bf_ready rec_valid rec_data* rec_last scan_out*}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# AXI4-Lite ports
set axi_edge [at_mean_arrival clk_axi]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready rst_axi_n}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_edge -max 10.0 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 10.0 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# Foreign bus ports
set fbus_edge [at_mean_arrival clk_fbus]
set fbus_inputs [get_ports {fbus_in_data* fbus_in_strobe* fbus_rst_n}]
set fbus_outputs [get_ports {fbus_out_data* fbus_out_strobe*}]
set_input_delay {*}$fbus_edge -max 10.0 $fbus_inputs
set_input_delay {*}$fbus_edge -min 0.0 $fbus_inputs
set_output_delay {*}$fbus_edge -max 10.0 $fbus_outputs
set_output_delay {*}$fbus_edge -min 0.0 $fbus_outputs
