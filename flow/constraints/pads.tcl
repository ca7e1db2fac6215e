# Board environment of the pad ring, shared by every mode

source /opt/signoff/sdc.tcl

# Stops the read on a pattern that matches nothing, so that a renamed RTL object fails loudly.
proc design_pins {pattern} {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
        error "no pin matches $pattern"
    }
    return $pins
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board edges and loads
set_input_transition 1.0 [all_inputs]

# Board loads are kept inside each output pad's Liberty limit (2.1 pF for the 16 mA pads, 0.66 pF for the
# 4 mA ones), so the pad tables are never extrapolated.
set_load 2.0 [get_ports {ring_sync_out ring_data_out res_clk res_data[*] res_frame}]
set_load 0.6 [get_ports {tdo scan_out[*]}]
