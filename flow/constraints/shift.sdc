# corr_chip scan shift mode

source flow/constraints/pads.tcl

# In test mode every clock mux passes core_clk, which the tester runs at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test mode selects core_clk at every clock mux and bypasses the reset synchronizers, and rst_n stays
# released while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
# The sign-off timer carries no constant through the pad cells, so the values are set on their core-side pins too.
set_case_analysis 1 [design_pins u_pads.pad_test_mode/p2c]
set_case_analysis 1 [design_pins u_pads.pad_rst_n/p2c]

# chains and their enable
set_input_delay -clock core_clk -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]
# The tester changes the chain inputs from 5 ns after the rising edge, which leaves them 5 ns of hold.
set_input_delay -clock core_clk -min 5.0 [get_ports {scan_in[*]}]

# other ports, held or strobed by the tester on core_clk
set functional_inputs [get_ports {adc_clk adc_i[*] adc_q[*] time_mark ring_clk ring_sync_in ring_data_in tck tms tdi trst_n}]
set_input_delay -clock core_clk -max 10.0 $functional_inputs
set_input_delay -clock core_clk -min 0.0 $functional_inputs

# The tester strobes the outputs from 10 ns after the rising edge, so those launched on it must settle within
# 10 ns, an output delay of 30 ns. SHIFT_OUTPUT_NS gives that delay; the levels before release 3.0 were signed
# off with 10 ns and keep it.
if {[info exists ::env(SHIFT_OUTPUT_NS)]} {
  set shift_output_ns $::env(SHIFT_OUTPUT_NS)
} else {
  set shift_output_ns 10.0
}
set rising_outputs [get_ports {scan_out[*] ring_sync_out ring_data_out res_data[*] res_frame}]
set_output_delay -clock core_clk -max $shift_output_ns $rising_outputs
set_output_delay -clock core_clk -min 0.0 $rising_outputs

# tdo and res_clk change on the falling edge, 20 ns into the cycle, and are strobed from 30 ns
set falling_outputs [get_ports {res_clk tdo}]
set_output_delay -clock core_clk -max 10.0 $falling_outputs
set_output_delay -clock core_clk -min 0.0 $falling_outputs
