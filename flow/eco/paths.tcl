# Worst setup and hold paths through the ECO's new cells, on sign-off's extraction of one corner

foreach name {TECH_LEF LEFS LIBS DEF SPEF SDC NEW_CELLS REPORT CORNER} {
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

set names [split [string trim [read [open $::env(NEW_CELLS)]]] "\n"]
set cells [get_cells [lmap name $names {string map {\\ {}} $name}]]
if {[llength $cells] != [llength $names]} {
    puts "FAIL: [llength $names] new cells listed, [llength $cells] found"
    exit 1
}
set pins [get_pins -of_objects $cells -filter "direction == output"]

proc worst {kind pins} {
    set slacks [lmap path [find_timing_paths -path_delay $kind -through $pins -group_path_count 20 -sort_by_slack] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        puts "FAIL: no $kind path through the new cells"
        exit 1
    }
    format %.3f [tcl::mathfunc::min {*}$slacks]
}
set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER): worst setup through the new cells [worst max $pins] ns,\
    worst hold [worst min $pins] ns"
close $report
report_checks -path_delay max -through $pins -group_path_count 3 -format end >> $::env(REPORT)
report_checks -path_delay min -through $pins -group_path_count 3 -format end >> $::env(REPORT)
report_checks -path_delay max -through $pins -sort_by_slack -fields {fanout capacitance slew} >> $::env(REPORT)
report_checks -path_delay min -through $pins -sort_by_slack >> $::env(REPORT)
