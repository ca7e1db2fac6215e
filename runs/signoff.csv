name,figure,value
corr_chip,bench_channel_msps,720.2
corr_chip,cell_area_um2,943219
corr_chip,core_area_um2,3.3024e+06
corr_chip,die_area_um2,6.4313e+06
corr_chip,excepted_endpoints,906
corr_chip,exceptions,26
corr_chip,hold_slack_ns,0.119911
corr_chip,max_delays_ns,7.405
corr_chip,multicycles,7
corr_chip,period_ns,7.405
corr_chip,power_mw,59.5238
corr_chip,setup_slack_ns,0.034594
corr_chip,synth_cells,40117
corr_chip,timed_endpoints,63258
corr_chip,wire_length_um,3.11353e+06
corr_chip_compact,bench_channel_msps,720.2
corr_chip_compact,cell_area_um2,949212
corr_chip_compact,core_area_um2,2.58017e+06
corr_chip_compact,die_area_um2,5.41028e+06
corr_chip_compact,excepted_endpoints,906
corr_chip_compact,exceptions,26
corr_chip_compact,hold_slack_ns,0.132313
corr_chip_compact,max_delays_ns,7.405
corr_chip_compact,multicycles,7
corr_chip_compact,period_ns,7.405
corr_chip_compact,power_mw,62.3198
corr_chip_compact,setup_slack_ns,0.395448
corr_chip_compact,synth_cells,39704
corr_chip_compact,timed_endpoints,63485
corr_chip_compact,wire_length_um,3.43868e+06
corr_chip_compact_eco1,bench_channel_msps,720.2
corr_chip_compact_eco1,cell_area_um2,949212
corr_chip_compact_eco1,core_area_um2,2.58017e+06
corr_chip_compact_eco1,die_area_um2,5.41028e+06
corr_chip_compact_eco1,excepted_endpoints,906
corr_chip_compact_eco1,exceptions,26
corr_chip_compact_eco1,hold_slack_ns,0.132313
corr_chip_compact_eco1,max_delays_ns,7.405
corr_chip_compact_eco1,multicycles,7
corr_chip_compact_eco1,period_ns,7.405
corr_chip_compact_eco1,power_mw,62.3212
corr_chip_compact_eco1,setup_slack_ns,0.395466
corr_chip_compact_eco1,synth_cells,39703
corr_chip_compact_eco1,timed_endpoints,63488
corr_chip_compact_eco1,wire_length_um,3.43936e+06
corr_chip_compact_lp,bench_channel_msps,720.2
corr_chip_compact_lp,cell_area_um2,1.08357e+06
corr_chip_compact_lp,core_area_um2,2.58017e+06
corr_chip_compact_lp,die_area_um2,5.41028e+06
corr_chip_compact_lp,excepted_endpoints,906
corr_chip_compact_lp,exceptions,26
corr_chip_compact_lp,hold_slack_ns,0.128378
corr_chip_compact_lp,max_delays_ns,7.405
corr_chip_compact_lp,multicycles,7
corr_chip_compact_lp,period_ns,7.405
corr_chip_compact_lp,power_mw,47.4905
corr_chip_compact_lp,setup_slack_ns,0.355897
corr_chip_compact_lp,synth_cells,41657
corr_chip_compact_lp,timed_endpoints,73659
corr_chip_compact_lp,wire_length_um,3.7411e+06
corr_chip_eco1,bench_channel_msps,720.2
corr_chip_eco1,cell_area_um2,948000
corr_chip_eco1,core_area_um2,3.3024e+06
corr_chip_eco1,die_area_um2,6.4313e+06
corr_chip_eco1,excepted_endpoints,906
corr_chip_eco1,exceptions,26
corr_chip_eco1,hold_slack_ns,0.097937
corr_chip_eco1,max_delays_ns,7.405
corr_chip_eco1,multicycles,7
corr_chip_eco1,period_ns,7.405
corr_chip_eco1,power_mw,59.5721
corr_chip_eco1,setup_slack_ns,0.008036
corr_chip_eco1,synth_cells,40104
corr_chip_eco1,timed_endpoints,63485
corr_chip_eco1,wire_length_um,3.19549e+06
