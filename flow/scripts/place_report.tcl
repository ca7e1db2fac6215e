# Reports on the placed design

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set out $::env(PLACED_DIR)
set block [ord::get_db_block]

# supplies: every cell's supply pins on a net
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected] > 0} {
    utl::error FLW 740 "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 3]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# timing
set report [open $out/timing.rpt w]
puts $report "slow WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns,\
    hold [format %.3f [sta::worst_slack -min]] ns"
close $report
report_checks -path_delay max -group_path_count 3 -format end >> $out/timing.rpt
report_checks -path_delay max -group_path_count 1 -fields {capacitance slew fanout} >> $out/timing.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $out/timing.rpt

# cells and area, without pads, bond pads, macros and fill
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set report [open $out/cells.rpt w]
puts $report "cells $cells, standard cell area [format %.0f $area] um2"
close $report

# Density in each accumulator channel: cell area over the row area between the two macros' halos.
source flow/scripts/channels.tcl
set report [open $out/channels.rpt w]
set pair 0
foreach channel [accumulator_channels] {
    lassign $channel x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
            set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
            if {$overlap > 0} {
                set rows [expr {$rows + $overlap * double([$box dy])}]
            }
        }
    }
    set used 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
            set used [expr {$used + double([$box dx]) * [$box dy]}]
            incr count
        }
    }
    set density [expr {$rows > 0 ? 100.0 * $used / $rows : 0.0}]
    puts $report "channel $pair (strips [expr {2 * $pair}] and [expr {2 * $pair + 1}]): $count cells, density [format %.1f $density]%"
    incr pair
}
close $report

write_def $out/corr_chip.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $out/corr_chip.v
