# Synthesis of the release 1.1 patch alone. Its cells will sit on long wires and below deeper clock leaves than
# synthesis sees, so the patch is mapped for a 2 ns clock, which gives the 24-bit comparison a tree, not a ripple.
create_clock -name core_clk -period 2.0 [get_ports clk]
set_input_delay 0.3 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rst_n scan_enable}]]
set_output_delay 0.3 -clock core_clk [all_outputs]
