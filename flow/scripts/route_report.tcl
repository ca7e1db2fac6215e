# Timing of the routed design on its extracted wires, at the slow and the fast corner

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set out $::env(REPORT_DIR)
set report [open $out/timing.rpt w]
foreach corner {slow fast} {
    puts $report "$corner WNS [format %.3f [sta::worst_slack -max -corner $corner]] ns,\
        TNS [format %.3f [sta::total_negative_slack -max -corner $corner]] ns,\
        hold [format %.3f [sta::worst_slack -min -corner $corner]] ns"
}
close $report
report_checks -path_delay max -corner slow -group_path_count 3 -format end >> $out/timing.rpt
report_checks -path_delay min -corner slow -group_path_count 3 -format end >> $out/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format end >> $out/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -fields {capacitance slew fanout} >> $out/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 1 >> $out/timing.rpt
report_clock_skew -corner slow >> $out/timing.rpt
