# The time mark's multicycle on one saved stage: the path from the time_mark port to the capture register is timed
# with four core cycles for setup and hold at the launch edge. The router's database and the stage's SDC as the
# flow wrote them; each line of the report is PASS or FAIL.

foreach name {SLOW_LIBS DB SDC STAGE PERIOD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)

set stage $::env(STAGE)
set period $::env(PERIOD)
set pins [get_pins -quiet u_core.u_mark.mark_sample_q*/D]
if {[llength $pins] == 0} {
    puts "FAIL $stage: no capture register u_core.u_mark.mark_sample_q*"
    exit 1
}
set status 0
foreach pin $pins {
    set name [get_full_name $pin]
    set setup [find_timing_paths -from [get_ports time_mark] -to $pin -path_delay max]
    set hold [find_timing_paths -from [get_ports time_mark] -to $pin -path_delay min]
    if {[llength $setup] != 1 || [llength $hold] != 1} {
        puts "FAIL $stage: no timed path from time_mark to $name"
        set status 1
        continue
    }
    set setup_required [get_property $setup required]
    set hold_required [get_property $hold required]
    # Four cycles put the setup check past three periods; a hold check that kept the setup's move would lie
    # near three periods too, and the hold multicycle brings it back to the launch edge.
    set cycles [expr {$setup_required > 3 * $period ? 4 : 1}]
    set hold_back [expr {$hold_required < $period}]
    set verdict [expr {$cycles == 4 && $hold_back ? "PASS" : "FAIL"}]
    puts [format "%s %s: %s setup required %.3f ns (%d cycles), hold required %.3f ns" $verdict $stage $name \
        $setup_required $cycles $hold_required]
    if {$verdict eq "FAIL"} {
        set status 1
    }
}
exit $status
