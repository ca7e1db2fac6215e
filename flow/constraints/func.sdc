# corr_chip functional mode

source flow/constraints/pads.tcl

# core clock
create_clock -name core_clk -period 7.405 [get_ports core_clk]
set_clock_uncertainty -setup 0.222 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The divided clock leaves the divider register through a buffer, and we define it on the buffer's output,
# because a clock on the register's own output stops the clock tree builder. It is not a combinational
# clock: the buffer is fed by the register alone, and its latency runs through the register's clock pin.
set divider_gate [design_pins u_core.u_framer.u_divider_gate/X]
create_generated_clock -name div_clk -source [get_ports core_clk] -divide_by 4 $divider_gate
set_clock_uncertainty -setup 0.889 [get_clocks div_clk]
set_clock_uncertainty -hold 0.05 [get_clocks div_clk]

# forwarded result clock
create_generated_clock -name res_clk -source $divider_gate -master_clock div_clk -divide_by 1 [get_ports res_clk]
set_clock_uncertainty -setup 0.889 [get_clocks res_clk]
set_clock_uncertainty -hold 0.05 [get_clocks res_clk]

# asynchronous clocks
create_clock -name adc_clk -period 22.216 [get_ports adc_clk]
set_clock_uncertainty -setup 0.666 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test controls are held low in functional use, so every clock mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The sign-off timer takes the pad cells for macros and carries no constant through them, so the same values are
# set on the pads' core-side pins. Without them the reset synchronizers' test bypass was timed as a live path.
set_case_analysis 0 [design_pins u_pads.pad_test_mode/p2c]
set_case_analysis 0 [design_pins u_pads.pad_scan_en/p2c]

# The timer's check for registers with several clocks ignores constants, so we also cut the test arm of
# each clock mux, which carries core_clk only in test mode.
set_disable_timing -from A1 -to X [get_cells u_core.*clock_mux.u_cell]

# The pad budgets are pin timing: every delay below counts from the clock's edge at its pad, so each domain's
# clock insertion counts against the budget.

# ADC bus
set_input_delay -clock adc_clk -max 9.0 [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock adc_clk -min 0.0 [get_ports {adc_i[*] adc_q[*]}]

# register ring
set_input_delay -clock ring_clk -max 18.0 [get_ports {ring_sync_in ring_data_in}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_sync_in ring_data_in}]
set_output_delay -clock ring_clk -max 20.0 [get_ports {ring_sync_out ring_data_out}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_sync_out ring_data_out}]

# reset release, timed into the core domain with recovery and removal checks
set_input_delay -clock core_clk -max 4.0 [get_ports rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports rst_n]

# time mark
set_input_delay -clock core_clk -max 13.0 [get_ports time_mark]
set_input_delay -clock core_clk -min 0.0 [get_ports time_mark]

# The timing unit launches the mark at phase 0 and holds it for four core cycles, and the capture register
# loads only at phase 3 (a testbench assertion checks that enable), so setup gets four cycles and hold three.
set mark_capture [design_pins u_core.u_mark.mark_sample_q*/D]
# setup: the mark is sampled at phase 3, four cycles after its launch at phase 0
set_multicycle_path -setup 4 -from [get_ports time_mark] -to $mark_capture
# hold: the mark stays put until three cycles after the sampling edge's predecessor
set_multicycle_path -hold 3 -from [get_ports time_mark] -to $mark_capture

# The forwarded clock's pin is the reference of the result data. It is held within one result period of
# the gate, so that no output of the chip is left unconstrained, and its hold window is opened by 1 ns
# because nothing outside samples it.
set_output_delay -clock div_clk -max 0.0 [get_ports res_clk]
set_output_delay -clock div_clk -min 1.0 [get_ports res_clk]

# result port, against the forwarded clock at its pin
set_output_delay -clock res_clk -max 13.0 [get_ports {res_data[*] res_frame}]
set_output_delay -clock res_clk -min 0.0 [get_ports {res_data[*] res_frame}]

# JTAG, whose tdo changes on the falling edge of tck
set_input_delay -clock tck -max 30.0 [get_ports {tms tdi trst_n}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi trst_n}]
set_output_delay -clock tck -max 30.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# scan ports
set_input_delay -clock core_clk -max 2.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 2.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# Scan data moves only while scan_en is 1, which is the shift mode's business, so the chain ports are not
# timed against the functional clock.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out likewise carries chain data only in shift mode, timed there
set_false_path -to [get_ports {scan_out[*]}]

# Crossings between the core clock and the asynchronous clocks pass through synchronizers. Each direction is
# bounded to one core period without clock latency, and its hold check is left to the synchronizer.

# Gray block count of the sample buffer and the capture reset into the ADC domain, reset release included
set_max_delay 7.405 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
# hold into the ADC domain is the synchronizers' business
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
# Gray block count of the capture side into the core
set_max_delay 7.405 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
# hold into the core from the ADC domain is the synchronizers' business
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# ring acknowledge, read data and reset release into the ring domain
set_max_delay 7.405 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold into the ring domain is the synchronizers' business
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ring request and command into the core
set_max_delay 7.405 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold into the core from the ring domain is the synchronizers' business
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# MBIST status and reset release into the TAP domain
set_max_delay 7.405 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# hold into the TAP domain is the synchronizers' business
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
# MBIST commands from the TAP into the core
set_max_delay 7.405 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# hold into the core from the TAP domain is the synchronizers' business
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
