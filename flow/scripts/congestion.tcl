# Congestion in the accumulator channels

read_db $::env(PLACED_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/floorplan/layers.tcl
set out $::env(PLACED_DIR)
global_route -allow_congestion -congestion_report_file $out/congestion.rpt

# Each entry of the router's report is one gcell edge over its capacity.
set edges {}
set handle [open $out/congestion.rpt]
while {[gets $handle line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        set load [list $capacity $usage]
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend edges [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] {*}$load]
    }
}
close $handle

source flow/scripts/channels.tcl
set report [open $out/channels.rpt a]
set pair 0
foreach channel [accumulator_channels] {
    lassign [lmap value $channel {ord::dbu_to_microns $value}] x0 y0 x1 y1
    set count 0
    set over 0
    foreach edge $edges {
        lassign $edge x y capacity usage
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr count
            incr over [expr {max(0, $usage - $capacity)}]
        }
    }
    puts $report "channel $pair: $count gcell edges over the adjusted capacity, by $over tracks in all"
    incr pair
}
puts $report "whole design: [llength $edges] gcell edges over the adjusted capacity"
close $report
