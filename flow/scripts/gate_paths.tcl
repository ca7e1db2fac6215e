# Setup of every clock gate's enable at one corner, on sign-off's extraction, with 5% on-chip variation

foreach name {TECH_LEF LEFS LIBS DEF SPEF SDC REPORT CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set enables [get_pins -of_objects $gates -filter "name == GATE"]
if {![llength $enables]} {
    puts "FAIL: no clock gate found"
    exit 1
}

# each gate's worst setup slack at its enable, worst first
set rows {}
foreach pin $enables {
    set paths [find_timing_paths -path_delay max -to $pin]
    if {![llength $paths]} {
        lappend rows [list [get_full_name $pin] unconstrained]
        continue
    }
    lappend rows [list [get_full_name $pin] [format %.3f [get_property [lindex $paths 0] slack]]]
}
set timed [lsort -real -index 1 [lsearch -all -inline -not -index 1 $rows unconstrained]]
set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER): [llength $enables] clock gate enables, worst setup [lindex $timed 0 1] ns at\
    [lindex $timed 0 0]"
foreach row $timed {
    puts $report [format "%-70s %8s" {*}$row]
}
foreach row [lsearch -all -inline -index 1 $rows unconstrained] {
    puts $report [format "%-70s %8s" {*}$row]
}
close $report
report_checks -path_delay max -to [lindex $timed 0 0] -fields {fanout capacitance slew} >> $::env(REPORT)
