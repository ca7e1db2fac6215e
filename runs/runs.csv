run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place_core1700,placement,-2.677,-247.283,-0.581,,,846708,start core 1700 um; 57% utilization; rst_n chain of 20 buffers
place_core1816,placement,-2.596,-136.952,-0.642,,,850656,CORE_SIDE 1816 at 50%; scan stitch fixed
place_reset_before_repair,placement,-2.332,-270.142,-0.644,,,,reset tree cut again by the repair of slew and load
place_reset_tree,placement,-0.302,-1.790,-0.655,,,,reset tree after the repair; ideal clocks
place_final,placement,-0.626,-11.980,-0.633,,,870304,reset and scan_en trees; ideal clocks
cts_first,clock tree,-1.326,-186.8,0.100,,,,core_clk +0.16; rst_n into the TAP domain -1.33
grt_first,global route,-0.831,-65.2,0.100,216 (adjusted; 0 real),,,Metal2 adjustment 0.65
route_first,detailed route,-1.041,-82.141,-0.600,216 (adjusted; 0 real),78,,all markers in the supply pad straps
route_tm2,final,0.497,0.000,0.117,39 (adjusted; 0 real),0 router; 34 kit TM2.bR,942561,34 TM2.bR markers in the kit's DRC: signal wires beside the TopMetal2 stripes
route_final,final,0.499,0.000,0.125,63 (adjusted; 0 real),0,941532,utilization 52.8%; signals on Metal2 to TopMetal1; slow hold +0.295; insertion 2.096 ns
synth_16taps,synthesis,0.20,,,,,,first synthesis at 16 taps: 43391 cells (commit 6ff6354); estimate only
synth_12taps,synthesis,-0.32,,,,,,12 taps: 38860 cells; NUM_TAPS set to 12 (commit 87de16c); estimate only
place_rtl_87de16c,placement,-3.343,-293.270,-1.050,,,1088564,core_clk -1.43 at the pre-sum first-word select; ideal clocks
place_rtl_af91a5b,placement,-2.786,-101.552,-0.584,,,,core_clk -0.72 at the metric fraction select
place_rtl_e9bd610,placement,-2.677,-247.283,-0.581,,,846708,core_clk -1.52 at the strip read select and negation
place_rtl_a4c38b6,placement,-2.374,-156.870,-0.583,,,851044,core_clk -0.60 at the lane code positions
place_rtl_7245d66,placement,-2.062,-80.040,-0.633,,,,core_clk -0.79 at the running-sum clear
place_rtl_f933a90,placement,-2.147,-191.779,-0.626,,,858532,core_clk -0.75 at unsized dump gates; rest is sizing
signoff_trial_1826,sign-off,-0.815,,-0.632,0,12 rules (density; TM2.bR),913700,whole sign-off on the 18:26 routed layout before fill; setup -0.013 on one endpoint; recovery -0.815 into the TAP
signoff_e085a80,sign-off (timing; power; ir),0.345,0.000,0.035,0,not run,941532,slack clocks sdc exceptions electrical pass in all modes and corners; insertion 2.14 ns; 60.8 mW; IR 0.22%
grt_stacks6,global route,,,,4 (adjusted; 0 real),,,rail via stacks cut to 6 a layer: Metal2 and Metal4 capacity +16%; congestion 64 to 4
route_stacks6,final,0.455,0.000,0.109,,0,,second routed hold round stopped inside the repair tool; one round kept
signoff_stacks6,sign-off (timing; power; ir),0.392,0.000,-0.273,0,not run,,shift-mode hold at the JTAG inputs -0.27 ns (tms into the TAP state register); IR 0.26% at 60.5 mW
signoff_29c1b18,sign-off (timing; power; ir),0.223,0.000,0.043,0,not run,,shift mode repaired at the clock tree: all modes and corners pass; IR 0.26% (3.15 mV) at 60.3 mW
signoff_whole_0ee9389,sign-off (whole),0.223,0.000,0.043,0,0 (Pad.fR not counted),938464,make signoff from a clean build: 28 checks pass; drc and record failed only on stale pending rows; LVS clean; insertion 2.235 ns; IR 0.26% at 60.3 mW
signoff_whole_72de132,sign-off (whole),0.223,0.000,0.043,0,0 (Pad.fR not counted),938464,make signoff from a clean build: SIGNOFF PASS (30 checks; 4 not applicable); every recorded figure equal; project checks pass
signoff_whole_0acc60d,sign-off (whole),0.223,0.000,0.043,0,0 (Pad.fR not counted),938464,make signoff with the routed floorplan check and make handoff: SIGNOFF PASS; every recorded figure equal; project checks pass
signoff_whole_221daba,sign-off (whole),0.035,0.000,0.120,0,0 (Pad.fR not counted),943219,make signoff --record with the reset bypass cell and new chain stitching: SIGNOFF PASS (29 checks); reset crossings verified; strict antenna 0 markers; insertion 2.188 ns; IR 0.27% at 59.5 mW
signoff_whole_066fd43,sign-off (whole),0.035,0.000,0.120,0,0 (Pad.fR not counted),943219,make signoff without --record: SIGNOFF PASS (30 checks; 4 not applicable); same routed DEF; every recorded figure equal; project checks pass
release_2b817c2,sign-off (whole; release bars),0.035,0.000,0.120,0,0 (Pad.fR not counted),943219,release 1.0 from a clean clone: SIGNOFF PASS (32 checks; 2 not applicable); 3 planted faults caught; pad order rebuilt equal; die 6431296 um2; same routed DEF
eco1_record_b2b1eb0,ECO sign-off (whole),0.008,0.000,0.098,0,0 (Pad.fR not counted),948000,make signoff-level LEVEL=corr_chip_eco1 --record: 31 passed; faults failed before planting (copies past 3 GB lacked the netlist); passed after needs (--only faults); 296 cells added; 0 moved; 482 nets rerouted
release11_76d6a0b,sign-off of both levels (release bars),0.008,0.000,0.098,0,0 (Pad.fR not counted),948000,release 1.1 from a clean clone: corr_chip SIGNOFF PASS (32) and corr_chip_eco1 SIGNOFF PASS (33); both routed DEFs rebuilt unchanged; every project check passes; 79 min
compact_place1,routed (flow's extraction),0.011,0.000,-0.074,1644,,873019,compact core 1606 um; density 0.68; 1.x port trees and placement; utilization 64.9% placed; channels 59.7/57.0/62.5%; recovery +0.03 ns (capture synchronizer); time-mark register 1.848 ns slow
compact_route3,routed (flow's extraction),0.004,0.000,0.117,,,,rst_n branch to the reset synchronizers; clock-data buffer and delay cell on the divider's net; recovery +0.02 ns (divider)
compact_route4,routed (flow's extraction),0.728,0.000,0.117,,,,timing-driven global placement (+0.443 ns placed); divider on the rst_n branch; recovery +0.73 ns; time-mark register 2.107/1.346/0.893 ns with two buf_1
compact_route5,detailed route,,,,,,,one buf_2 on the time-mark clock; three routed hold rounds: round 1 undone; round 2 stopped the router (LPN-0009)
compact_final,routed (flow's extraction),0.562,0.000,0.058,1505,,870604,one routed hold round; utilization 64.8% placed; channels 59.0/57.2/60.1%; recovery +0.91 ns; time-mark register 2.006/1.280/0.850 ns
release20_f9f9160,sign-off of three levels (release bars),0.345,0.000,0.077,0,0 (Pad.fR not counted),937560,release 2.0 from a clean clone: corr_chip SIGNOFF PASS (32); corr_chip_eco1 SIGNOFF PASS (33); corr_chip_compact SIGNOFF PASS (32); routed DEFs 0ab3ba4e / aa96b195 / 56a93f37 rebuilt unchanged; every project check passes; 132 min
mask_spares,routed (flow's extraction),0.283,0.000,0.293,1808,,,release 2.1 sources; 54 spare clusters before global placement; version pairs side by side; 2.0's other settings; 569 inverters among the tree leaves
mask_tree,routed (sign-off timing only),0.507,0.000,0.122,1734,,,leaf slew 0.114 ns with buffers only; timing weight cap 2; slew repaired to 80%; one rebuffer at 302.5 fF of 300; time-mark register +0.126/+0.081/+0.064 ns
mask_cap,routed (sign-off timing only),0.445,0.000,0.126,1645,,,capacitance repaired to 90%; without the time-mark buf_2 the register was 0.173 ns early at slow
mask_final,routed (sign-off timing only),0.395,0.000,0.132,1605,,881397,the time-mark buf_2 kept: register -0.030/+0.002/+0.025 ns; utilization 65.2% placed 67.9% routed; channels 58.5/54.6/60.7%; routed DEF 9b227f4a
mask_trial,trial metal-only change (frozen and routing checks),,,,,0,,version bit 0 moved to its partner: cells added/moved/removed/resized 0/0/0/0; 1 net rerouted; ID reads 0x03 (0x02 on 2.1's netlist)
release21_f2e87ad,sign-off of three levels (release bars),0.395,0.000,0.132,0,0 (Pad.fR not counted),949212,release 2.1 from a clean clone: corr_chip SIGNOFF PASS (32); corr_chip_eco1 SIGNOFF PASS (33); corr_chip_compact SIGNOFF PASS (32); routed DEFs 0ab3ba4e / aa96b195 / 9b227f4a rebuilt unchanged; every project check passes; 80 min
metal_route,metal-only change on the routed 2.1 database (scratch routing),,,,0,0,,release 2.2 change list: 3 spares of cluster 29 and version bit 0's partner; 51915 nets held as special wiring; 10 nets routed (1582 um); 1 antenna jumper; routed DEF differs from 2.1 in those nets alone; routed DEF a3e10b37
metal_mutants_kit,sign-off mutants on the 2.2 sources (kit memory models),,,,,,,25 of 30 and 19 of 20: the flags gate's test enable stuck at 1 and flag_word bit 10 stuck at 0 new survivors; run stopped after its DRC
metal_record,sign-off of corr_chip_compact_eco1 (recorded),0.395,0.000,0.132,0,0,949212,SIGNOFF PASS (32) with the extra DRC rules; frozen 7 of 7 kept; cells added/moved/removed/resized 0/0/0/0; 9 nets rerouted; own model of the sample buffer's memory: mutants 26 of 30 and 19 of 20; every project check passes; ID 0x03; 106 sinks up to 12.5 ps later at slow
release22_90cbe1a,sign-off of four levels (release bars),0.395,0.000,0.132,0,0 (Pad.fR not counted),949212,release 2.2 from a clean clone: corr_chip SIGNOFF PASS (32); corr_chip_eco1 SIGNOFF PASS (33); corr_chip_compact SIGNOFF PASS (32); corr_chip_compact_eco1 SIGNOFF PASS (33); routed DEFs 0ab3ba4e / aa96b195 / 9b227f4a / a3e10b37 rebuilt unchanged; every project check passes; 145 min
lp_slew_2.0,routed repair of 3.0 with the slew held to 2.0 ns,,,,,,,13 pins above 2.0 ns on sign-off's extraction (worst 2.13 ns); time mark 2.159 ns at slow
lp_slew_1.8,routed repair of 3.0 with the slew held to 1.8 ns and repaired to 70% before routing,0.303,0.000,0.288,,,,0 pins above 2.0 ns; layout of the recorded run
lp_record,sign-off of corr_chip_compact_lp (recorded),0.221,0.000,0.018,0,0,969907,SIGNOFF PASS (31) at 67de0fe; power 47.17 mW (2.2: 62.32); routed DEF a132a197; time-mark register 2.159 / 1.366 ns at slow / typ (rule 0.1 ns from 2.008 / 1.250) failed; every other project check passes
lp_mark_unbuffered,3.0 without the time-mark buffer,,,,,,,mark 2.012 / 1.284 / 0.866 ns within the rule; removal of trst_n in shift missed by 0.021 ns at fast; hold margins 0.2 and 0.17 ns missed setup or recovery into collar 0 by 0.06 ns
lp_mark_eco,3.0 without the time-mark buffer and with the routed ECO's delay cell on the TAP reset synchronizer,0.014,0.000,0.003,,,968853,sign-off slack and electrical pass on routed DEF 1da7a0a6 (4d235e4); removal trst_n in shift at fast 0.000 -> +0.247 ns on the router's extraction; mark 2.012 / 1.284 / 0.866 ns; figures recorded again; 47.12 mW
lp_mended,layout of 3.0 with the five mends and the shift outputs at 30 ns (6b2df0b),0.432,0.000,0.117,0,0,1082640,routed DEF 87f702df; utilization 69.7% at placement; no routed ECO (removal +0.339 ns at fast before it); shift outputs +1.601 ns
lp_mended_record,sign-off of corr_chip_compact_lp (recorded) on the mended layout,0.432,0.000,0.117,0,2,1082640,SIGNOFF FAIL at 6b2df0b: 30 passed; DRC M2.j (Metal2 34.37% of the die) and M2Fil.h (21.4% in one 800 um window); power 47.47 mW; every project check passed
lp_fill_030,fill 0.30 um from the wires on the mended layout,,,,,,,Metal2 36.38% of the die and 26.9% in the thinnest 800 um window (KLayout); Metal1 47.25%; Metal3 47.53%
lp_fill_042,fill tiles 0.42 um from the wires on the mended layout,,,,,,,Metal2 34.77% of the die (KLayout); short of 35%; 0.30 um failed MxFil.c (filler 0.42 um from metal) on all five metal layers in the DRC of c5ca345's GDS
lp_fill_shaped,Metal2 fill shaped from the free area on the mended layout (1177056),,,,,,,Metal2 40.90% of the die and 32.0% in the thinnest 800 um window; no fill within 0.42 um of a wire or over 5 um (KLayout)
metal_ring,ring step of the 2.2 metal-only change (VSS ring's TopMetal2 sides 1 um toward the core),,,,,0,,52 TopVia2 arrays and 2 port shapes moved; 4 pad straps lengthened 1 um; make wide-space 0 gaps (2.1 and 2.2 before: 2 gaps of 4.000 um over 1634.08 um); kit tables TopMetal1/2 and TopVia1/2 clean; routed DEF f4784133
release_423d573,sign-off of five levels (release bars; 2.2 recorded with the extra DRC rules),0.395,0.000,0.132,0,0 (Pad.fR not counted),949210,clean clone of 423d573: SIGNOFF PASS at corr_chip (32) corr_chip_eco1 (33) corr_chip_compact (32) corr_chip_compact_eco1 (32 recorded; DRC with extra rules 2086 s; 10 nets rerouted) corr_chip_compact_lp (32); make wide-space fails at 1.0 1.1 2.1 3.0 (2 ring gaps each) and passes at 2.2; 185 min; then corr_chip_compact_eco1 with the release bars SIGNOFF PASS (33)
lp_ring_step,ring step after routing on the 3.0 layout (cb3159a; VSS ring's TopMetal2 sides 1 um toward the core),,,,,1 (sign-off routing: TopMetal1 spacing),,routed DEF 40b7954e (87f702df but for the 60 lines of the ring); make wide-space 0 gaps; a lengthened VSS pad strap 1.34 um from _10201_'s TopMetal1 wire end at (838.43 360.55); DRC not run to its end
lp_ring_spacing,3.0 laid out anew with the rings 5 um apart (45df033),0.302,0.000,0.127,0,0,1083278,routed DEF 22a4012e; SIGNOFF PASS (32; extra DRC rules 2230 s); make insertion failed: time-mark register 1.881 / 1.172 / 0.767 ns (-0.127 ns at slow)
lp_ring_mark,3.0 with the rings 5 um apart and one buf_2 ahead of the time-mark register (21fc5c0),0.356,0.000,0.128,0,0,1083574,routed DEF 5fc467dd; SIGNOFF PASS (32; extra DRC rules 2518 s; record passed); every project check passed; time mark 2.021 / 1.256 / 0.821 ns; make wide-space 0 gaps; 47.49 mW
release_21fc5c0,sign-off of release 3.0 at 21fc5c0 (release bars; then the recorded run),0.356,0.000,0.128,0,0 (Pad.fR not counted),1083574,routed DEF 5fc467dd: SIGNOFF PASS with the release bars (32); recorded run SIGNOFF PASS (31; extra DRC rules 2827 s) rewrote the level's rows of runs/signoff.csv
