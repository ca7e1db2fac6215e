# Power of the sign-off workload at one corner, with sign-off's activity and that corner's extraction

foreach name {LIBS ODB SPEF PORTS ACTIVITY REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(LIBS) $::env(ODB) $::env(SPEF) $::env(PORTS) $::env(ACTIVITY)] {
    if {![file exists $path]} {
        puts "FAIL: $path is missing"
        exit 1
    }
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)

# the extraction names hierarchy with its own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

source $::env(PORTS)
namespace eval ::so {}
source $::env(ACTIVITY)

sta::redirect_file_begin $::env(REPORT)
report_power -digits 6
sta::redirect_file_end
