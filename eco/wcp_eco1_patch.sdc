# Synthesis constraints of the ECO 1 patch
# Arrivals are those that the patch's inputs have in the released layout:
# register outputs about 2.4 ns after the clock edge at the port (tree
# insertion and clock-to-output), bf_valid at its 4.0 ns budget plus the
# tree's insertion (6.2 ns). bf_valid is asked for 1.3 ns later still,
# because the patch's cells sit farther apart in the finished layout than
# synthesis assumes, and the count's input path starts at that port.

create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_axi -period 20.0 [get_ports clk_axi]

set_input_delay -clock clk_core 2.4 [get_ports {test_mode rst_core_n core_stage_n* ready_q sync_state ping_first beat_count* row_count* row_overflow}]
set_input_delay -clock clk_core 7.5 [get_ports bf_valid]
set_input_delay -clock clk_axi 2.4 [get_ports {rst_axi_n axi_stage_n read_execute read_addr* write_execute write_addr* write_enable write_data_stall}]
set_input_delay -clock clk_axi 8.0 [get_ports {read_data_next* read_error_next write_error_next}]
set_output_delay -clock clk_axi -1.5 [get_ports {read_data_patched* read_error_patched write_error_patched}]
