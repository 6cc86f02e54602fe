# wcp functional mode

# Speed grade
# The core clock's period in ns comes from the variable CORE_PERIOD_NS, in
# Tcl or in the environment: 10 for the 100 MHz grade, 8 for the 125 MHz
# grade. Every budget that the specification sets as a share of the core or
# AXI period keeps its share at either grade: setup uncertainty 3% of each
# period, beamformer 40% and record DMA 50% of the core period, AXI4-Lite
# 45% of the AXI period. The foreign bus clock is the chip's own and does
# not change. There is no default, so a reader that forgets the grade stops.
if {[info exists ::CORE_PERIOD_NS]} {
  set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  error "wcp_func.sdc: set CORE_PERIOD_NS to the core clock period of the grade (10 or 8)"
}
if {$core_period != 10 && $core_period != 8} {
  error "wcp_func.sdc: CORE_PERIOD_NS is $core_period, and only the grades 10 and 8 are specified"
}
set axi_period [expr {2.0 * $core_period}]
proc wcp_share {period percent} {
  return [format %.2f [expr {$period * $percent / 100.0}]]
}

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]
create_clock -name clk_fbus -period 8.0 [get_ports clk_fbus]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup [wcp_share $core_period 3] [get_clocks clk_core]
set_clock_uncertainty -setup [wcp_share $axi_period 3] [get_clocks clk_axi]
set_clock_uncertainty -setup 0.24 [get_clocks clk_fbus]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_axi clk_fbus}]

# The chip aligns the rising edges of clk_core and clk_axi at our ports only
# within 0.15 ns, so that much is added to the capturing clock's own
# uncertainty on every path between the two, both ways. The 0.15 ns is kept
# at both grades, which is the stricter reading at 125 MHz.
set_clock_uncertainty -setup [expr {[wcp_share $axi_period 3] + 0.15}] -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup [expr {[wcp_share $core_period 3] + 0.15}] -from [get_clocks clk_axi] -to [get_clocks clk_core]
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
set bf_budget [wcp_share $core_period 40]
set_input_delay {*}$core_edge -max $bf_budget $bf_inputs
set_input_delay {*}$core_edge -min 0.0 $bf_inputs
set_output_delay {*}$core_edge -max $bf_budget [get_ports bf_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports bf_ready]

# Record stream
set rec_outputs [get_ports {rec_valid rec_data* rec_last}]
set rec_budget [wcp_share $core_period 50]
set_input_delay {*}$core_edge -max $rec_budget [get_ports rec_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core_edge -max $rec_budget $rec_outputs
set_output_delay {*}$core_edge -min 0.0 $rec_outputs

# AXI4-Lite
set axi_edge [at_mean_arrival clk_axi]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set axi_budget [wcp_share $axi_period 45]
set_input_delay {*}$axi_edge -max $axi_budget $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max $axi_budget $axi_outputs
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
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

# Scan ports
# With scan_en = 0 the scan ports carry nothing, yet the scan data pins and
# the chain ends keep their timing arcs. A chain may start or end in any
# domain, so we bound these to one core period rather than tie them to a
# clock, and drop the hold check.
set_input_delay 0.0 -clock clk_core [get_ports scan_in*]
set_output_delay 0.0 -clock clk_core [get_ports scan_out*]
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
