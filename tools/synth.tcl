# Flat synthesis of corr_chip for the layout flow and the equivalence check

set_thread_count $::env(SYNTH_THREADS)

# technology and views
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers pair by name with the RTL, so that the sign-off RTL check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)

# Instantiated clock gates, clock muxes, pads and tie cells stay, also where an enable is constant or, as for the
# scan pads before stitching, nothing reads them yet.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
# the version field's tie cells, partners included, where the RTL has them
set version_ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
if {[llength $version_ties]} {
    set_dont_touch $version_ties
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

write_netlist $::env(SYNTH_NETLIST)
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5 -format end
