# Pins whose slew on the routed wires is above a share of the cells' limit, at the slow corner

foreach name {TECH_LEF LEFS LIBS DEF SPEF SDC REPORT SLEW_LIMIT SLEW_PINS_MAX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(TECH_LEF) $::env(LEFS) $::env(LIBS) $::env(DEF) $::env(SPEF) $::env(SDC)] {
    if {![file exists $path]} {
        puts "FAIL: $path is missing"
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

# The design-wide limit replaces the cells' own wherever it is lower.
set_max_transition $::env(SLEW_LIMIT) [current_design]
report_check_types -max_slew -violators > $::env(REPORT)

set pins 0
set worst 0.0
set report [open $::env(REPORT)]
while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        incr pins
        set worst [expr {max($worst, $slew)}]
    }
}
close $report

set summary "$pins pins above $::env(SLEW_LIMIT) ns of slew at the slow corner"
if {$pins > 0} {
    append summary ", worst [format %.3f $worst] ns"
}
if {$pins > $::env(SLEW_PINS_MAX)} {
    puts "FAIL: $summary, more than $::env(SLEW_PINS_MAX)"
    exit 1
}
puts "PASS: $summary"
