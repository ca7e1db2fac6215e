# Synthesis of the release 1.1 patch alone: its inputs are register outputs and next-state nets of the core domain
create_clock -name core_clk -period 7.405 [get_ports clk]
set_input_delay 2.0 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rst_n scan_enable}]]
set_output_delay 2.0 -clock core_clk [all_outputs]
