# wcp functional mode

# Clocks
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]
create_clock -name clk_fbus -period 8.0 [get_ports clk_fbus]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks clk_axi]
set_clock_uncertainty -setup 0.24 [get_clocks clk_fbus]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_axi clk_fbus}]

# The chip aligns the rising edges of clk_core and clk_axi at our ports only
# within 0.15 ns, so that much is added to the capturing clock's own
# uncertainty on every path between the two, both ways.
set_clock_uncertainty -setup 0.75 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 0.45 -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk_axi] -to [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Functional use holds both test inputs low, which selects the reset
# synchronizers and the functional data pins of every scan flop.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Beamformer stream
set core_edge [at_mean_arrival clk_core]
set bf_inputs [get_ports {bf_valid bf_data* bf_row_last bf_ping_last}]
set_input_delay {*}$core_edge -max 4.0 $bf_inputs
set_input_delay {*}$core_edge -min 0.0 $bf_inputs
set_output_delay {*}$core_edge -max 4.0 [get_ports bf_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports bf_ready]

# Record stream
set rec_outputs [get_ports {rec_valid rec_data* rec_last}]
set_input_delay {*}$core_edge -max 5.0 [get_ports rec_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core_edge -max 5.0 $rec_outputs
set_output_delay {*}$core_edge -min 0.0 $rec_outputs

# AXI4-Lite
set axi_edge [at_mean_arrival clk_axi]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_edge -max 9.0 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 9.0 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# Foreign bus
set fbus_edge [at_mean_arrival clk_fbus]
set fbus_inputs [get_ports {fbus_in_data* fbus_in_strobe* fbus_rst_n}]
set fbus_outputs [get_ports {fbus_out_data* fbus_out_strobe*}]
set_input_delay {*}$fbus_edge -max 4.0 $fbus_inputs
set_input_delay {*}$fbus_edge -min 0.0 $fbus_inputs
set_output_delay {*}$fbus_edge -max 4.0 $fbus_outputs
set_output_delay {*}$fbus_edge -min 0.0 $fbus_outputs

# Foreign bus against the other clocks
# No functional path joins clk_fbus to clk_core or clk_axi, but the scan
# chains pass from one domain into the next through lockup latches, and the
# scan data pin is timed whatever scan_en holds. We bound those hops to one
# foreign bus period instead of declaring clock groups, which would leave
# them with no bound at all. Hold is not checked across the unrelated clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fbus] -to [get_clocks {clk_core clk_axi}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_fbus]
set_false_path -hold -from [get_clocks clk_fbus] -to [get_clocks {clk_core clk_axi}]
set_false_path -hold -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_fbus]

# Asynchronous resets
# rst_core_n and rst_axi_n only reach the first stage of their two-flop
# synchronizers here, since test_mode = 0 deselects the bypass. The arrival
# is unrelated to either clock, so we bound the wire to one core period and
# drop the hold check. The input delays only give the timer a start.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_axi [get_ports rst_axi_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

# Scan ports
# With scan_en = 0 the scan ports carry nothing, yet the scan data pins and
# the chain ends keep their timing arcs. A chain may start or end in any
# domain, so we bound these to one core period rather than tie them to a
# clock, and drop the hold check.
set_input_delay 0.0 -clock clk_core [get_ports scan_in*]
set_output_delay 0.0 -clock clk_core [get_ports scan_out*]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
