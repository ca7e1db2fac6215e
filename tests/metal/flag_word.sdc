# flag_word alone, at the core clock
create_clock -name core_clk -period 7.405 [get_ports flags_clk]
set_input_delay 1.0 -clock core_clk [get_ports {flags below_floor}]
set_output_delay 1.0 -clock core_clk [get_ports word]
