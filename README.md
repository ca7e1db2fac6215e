# Mullingar-CORR

Mullingar-CORR is the correlator chip of a GBAS reference station. One chip per antenna tracks GPS L1 C/A on 16
channels at 135.036 MHz in IHP SG13G2: eight-lane carrier wipe-off, a carrier-aided code NCO, twelve chip-shape
taps at sub-chip offsets plus a programmable strobe tap, 24-bit accumulators in six SRAM strips with two epoch
banks, pair metrics at every 1 ms epoch, a daisy-chained register ring and a nibble-wide result port. It is one
flat level, `corr_chip`, with nine SRAM macros inside a 52-pad ring, so no hierarchy needs flat timing of its own.
Release 1.0 (commit 2b817c2) is signed off. Release 1.1 adds a programmed prompt floor below which a record's
metric flags stay clear (`METRIC_FLOOR`, `ID` version 0x02), made as an ECO on the routed 1.0 layout, so ports,
pads, outline and every 1.0 cell's place are unchanged. Release 2.0 (commit f9f9160) laid release 1.1's function out
anew on a core at 65% utilization as the level `corr_chip_compact`: the same ports, pads and pad order on a 2,326 um
die, 15.9% less area than 1.x's 2,536 um. Release 2.1 replaces 2.0 at that level as the compact die's mask
revision: the same outline, pads and function, with 54 spare-cell clusters over the cell area and the `ID` version
byte set in metal (it still reads 0x02), shown by a trial to take a metal-only change. Release 2.2 is the first
metal-only revision of 2.1, the level `corr_chip_compact_eco1`: each epoch record's flags carry the floor decision
in bit 15, and `ID` reads version 0x03, made with three of 2.1's spare cells and metal alone on 2.1's base layers,
with the inner supply ring's TopMetal2 sides 1 um nearer the core, so that the two rings keep the kit's 5 um
(rule TM2.bR), which releases 1.0, 1.1 and 2.1 miss (section Status, Known misses).
Release 3.0 (commit 21fc5c0), the level `corr_chip_compact_lp`, is a base-layer revision of the compact die with
2.2's registers, records, pads and pad order, whose register groups are clock-gated (47.49 mW of workload power
against 2.2's 62.32 mW, estimates), and which mends five RTL defects that releases 1.0 to 2.2 keep (section Defects
of releases 1.0 to 2.2). **A customer takes release 3.0 for new builds, on the same package and board as 2.x;
release 2.2 wherever 2.1's base layers are held; and release 1.1 where a package or board is made for the 1.x
die.** All of them behave alike but for the floor bit, which is 0 whenever the floor is 0, and the five defects, and
a station may mix 1.1 and 2.x or 3.0 chips on one time mark, since the compact dice latch the mark within 0.1 ns of
1.1 at each corner. One run of `make signoff` builds and checks releases 1.0, 1.1, 2.1, 2.2 and 3.0, and ends with a
failure while 1.0, 1.1 and 2.1 keep the ring gaps listed under Known misses; release 2.0 is rebuilt from its
own commit. The Release sections below give each release's commit, run and verdicts, and the
hand-off notes (`doc/handoff.rst`) describe them all.

<img src="runs/corr_chip_routed.png" width="300" alt="routed corr_chip"> <img src="runs/corr_chip_eco1.png" width="300" alt="release 1.1 ECO, new cells in red"> <img src="runs/corr_chip_compact_spares.png" width="300" alt="release 2.1, spare cells in red, version pairs in blue"> <img src="runs/corr_chip_compact_eco1.png" width="300" alt="release 2.2, taken spares in red, version bit 0 in blue">

The left picture is the routed 1.0 design (pad ring, accumulator column on the east, sample buffer south-west, state
memory north-west) of the layout of 221daba. The middle one is the release 1.1 layout with the 296 cells of the ECO
in red (run record "Release 1.1 ECO: the prompt floor on the routed 1.0 layout", `runs/eco1.rst`). The right one is
the compact die of release 2.1 at the same picture size, the column under the state macro, with its 54 spare
clusters in red and the version field's eight pairs in blue north-west of the centre (run record "Release 2.1: spare
cells and the version set in metal", `runs/mask.rst`, layout of commit 32de287, routed DEF 9b227f4a); `runs/corr_chip_compact_routed.png`
shows its routing and `runs/corr_chip_compact_version_pairs.png` the pairs. The fourth is release 2.2 with the three
spare cells that it takes in red, north-east of the centre beside the dump's flags register, and version bit 0's pair in
blue (run record "Release 2.2: the floor bit in metal", `runs/metal.rst`, routed DEF a3e10b37).

## Targets and measured results, release 1.0

Release 1.0's figures, which release 1.1 keeps unless its own table below says otherwise, come from the whole run of
`make signoff` at commit 221daba, recorded in `runs/signoff.csv` and excerpted
in `runs/signoff.rst`: the layout rebuilt from a clean build folder, the sign-off command in the func, shift and
mbist modes at the slow, typical and fast corners, and the project's own checks. The runs at 066fd43 and the
release run at 2b817c2 (`runs/release.rst`) rebuilt the same layout and matched every recorded figure. The run table
is `runs/runs.csv`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput | 720.0 channel-samples/us | 720.2 | bench `+test=workload` |
| bench, 12 runs against the reference model | all pass | 12 of 12, on RTL and on the synthesized and routed netlists | sign-off bench and gatesim |
| line and branch coverage | 90% | 99.4% and 97.0% | sign-off coverage |
| mutants, all and control | 85% and 70% | 26 of 30 (86.7%) and 19 of 20 (95%); the five survivors argued in the review table | sign-off mutants |
| cells | about 31,000 (ceiling 62,000) | 40,117 synthesized; 38,374 logic cells in the layout, buffers and ties aside | sign-off size |
| setup with 5% OCV, routed, every mode and corner | WNS 0 | +0.035 ns (func, slow: recovery of the TAP reset synchronizer); +0.280 ns register to register | sign-off slack |
| hold, routed, every mode and corner | 0 | +0.120 ns (fast) | sign-off slack |
| clock-domain and reset crossings, func, shift and mbist | every one listed and its scheme verified | 13 of 13 items; `rst_n` and the capture reset verified as reset crossings | sign-off crossings |
| reset release (recovery and removal) | 0 | met (within the slack check) | sign-off slack |
| insertion, core_clk pad to flops and SRAM clocks | 3.5 ns at slow (target 3.0) | 2.188 ns worst, SRAMs 1.903 to 2.073 ns (typical 1.358, fast 0.880) | `make insertion insertion-corners` |
| static IR drop at the workload's power | 1.6% (2% at 1.25 times peak) | 0.27% (3.27 mV, VSS) at 59.5 mW | sign-off power and ir |
| static drop at 1.25 times peak | 2% (24 mV) a rail | VDD 3.09 mV, VSS 4.09 mV | `make grid-report` |
| current density at 1.25 times peak | 70% of the LEF's DC limits | no grid segment, via or pad connection over it; worst 32.8% of it (a Metal1 cell supply pin), pads 26.4% | `make grid-report` |
| drop and current density at 1.25 times the fast corner's power (74.48 mW, the peak) | 2% of 1.32 V (26.4 mV); 70% of the DC limits | VDD 3.51 mV, VSS 4.65 mV; worst 37.3% of the density limit | `make grid-report-fast` |
| accumulator channels at placement | under 70% full | 46% to 52% | placement run |
| die area | at most 6,431,300 um2 (the outline fixed at RTL freeze) | 6,431,296 um2 (2,536 um square) | sign-off goals |
| planted faults in the hand-off checks | each caught | 3 of 3 (swapped pad, broken scan chain, stuck memory bit) | sign-off faults |
| utilization at RTL freeze | 50% | 50.0% at placement on a 1,816 um core | floorplan check |
| DRC with density and extra rules, sealed and filled GDS | clean | 0 markers (the bond pads' Pad.fR markers are not counted) | sign-off drc |
| antennas, the kit's rules read strictly (a diode counts only from the metal that joins it) | 0 markers | 0 in 31 rules | `make antenna-strict` |
| LVS | clean | clean | sign-off lvs |
| scan shift, both chains, final netlist | 0 mismatches | 0 of 16,112 and 16,108 bits | `make scan-shift` |
| BIST through JTAG, final netlist | pass; a stuck bit names its macro | pass; ACC3 named with a stuck bit | `make bist-netlist bist-stuck` |
| four-state reset simulation | no control output unknown | 0 unknown output samples | `make xcheck` |

### Release 1.1, the ECO level `corr_chip_eco1`

Figures come from the ECO's recorded run at commit b2b1eb0 (`runs/signoff.csv`, rows `corr_chip_eco1`), excerpted
in `runs/eco1.rst`, with its planted faults run again once they named the netlist they need. The limits are the
same as 1.0's (`signoff/corr_chip_eco1.limits.toml`); rows that did not change are left out.

| target | limit | measured | run |
| --- | --- | --- | --- |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the listed new clock cells | 0 changes, clock tree changes only as listed | sign-off frozen |
| cells added, moved; nets rerouted | at most 350, 0; at most 510 (estimate in the design notes) | 296, 0; 482 | sign-off goals |
| equivalence with the patched RTL and its synthesis | proved | proved | sign-off equiv and rtl |
| bench and gate simulation, patched bench | all pass | 12 of 12 on RTL, both netlists | sign-off bench and gatesim |
| mutants, all and control | 85% and 70% | 26 of 30 and 19 of 20 (the same five survivors); 15 of 15 hand-made floor mutants caught | sign-off mutants, `make eco-floor-mutants` |
| setup, hold, routed, every mode and corner | 0 | +0.008 ns (`rst_n` into the TAP reset synchronizer), +0.098 ns | sign-off slack |
| registers on port paths near the mean clock arrival | 0.5 ns | 0.495 ns (the floor register) | sign-off clocks |
| insertion, worst flop and time-mark register, slow | 3.5 ns | 2.546 ns (floor register), 2.008 ns | `make insertion insertion-corners LEVEL=corr_chip_eco1` |
| drop at 1.25 times, typical and fast | 24 mV and 26.4 mV | 3.09 / 4.09 mV and 3.52 / 4.65 mV; current density 33.5% and 38.1% of the limit | `make grid-report grid-report-fast LEVEL=corr_chip_eco1` |
| scan shift, both chains | 0 mismatches | 4,040 and 4,040 shift cycles (4,040 and 4,041 flops), 0 mismatches | `make scan-shift LEVEL=corr_chip_eco1` |
| DRC, LVS, strict antenna deck | clean | clean, clean, 0 markers | sign-off drc, lvs; `make antenna-strict` |

The power, and the IR drop and current density that follow from it, are estimates: sign-off computes them at the
typical corner (typ_1p20V_25C) from the workload run's activity without cell delays, so glitch power is left out.

### Release 2.0, the compact level `corr_chip_compact`

Figures come from the compact level's recorded run on the layout of commit 9959644 (`runs/signoff.csv`, rows
`corr_chip_compact`), excerpted with the runs that decided the floorplan, density, grid, clock and closure in
`runs/compact.rst`. The limits are 1.0's with the compact die's area goal (`signoff/corr_chip_compact.limits.toml`).
The release run at f9f9160 rebuilt the same routed DEF and matched every recorded figure. The DRC rows say which run
each figure comes from.

| target | limit | 1.1 | 2.0 | run |
| --- | --- | --- | --- | --- |
| die area | at most 5,410,300 um2 | 6,431,296 um2 (2,536 um) | 5,410,276 um2 (2,326 um), core 1,606 um | sign-off goals |
| utilization, placed (before the clock tree) | 64% to 66% | 50.0% | 64.8% (870,604 um2 of cells); routed 67.4%, recorded | `make check-floorplan LEVEL=corr_chip_compact` |
| accumulator channels at placement | under 70% | 46% to 52% | 59.0%, 57.2%, 60.1% | placement report |
| equivalence with the patched RTL and its synthesis | proved | proved | proved | sign-off equiv and rtl |
| bench, gate simulation, coverage, mutants | as 1.0 | pass | 12 of 12 on RTL and both netlists; 26 of 30 and 19 of 20 mutants | sign-off bench, gatesim, coverage, mutants |
| setup with 5% OCV, every mode and corner | 0 | +0.008 ns | +0.345 ns | sign-off slack |
| hold, every mode and corner | 0 | +0.098 ns | +0.077 ns | sign-off slack |
| reset release (recovery of `rst_n`) | 0 | +0.008 ns (TAP synchronizer) | +0.882 ns (`u_config.tap_offset_q`); more than +2.2 ns into the synchronizers (flow's extraction) | sign-off slack; `runs/compact.rst` |
| insertion, worst flop, slow / typ / fast | 3.5 ns at slow (target 3.0) | 2.546 / 1.606 / 1.060 ns | 2.194 / 1.367 / 0.898 ns | `make insertion insertion-corners` |
| time-mark register, slow / typ / fast | 1.1's within 0.1 ns | 2.008 / 1.250 / 0.809 ns | 2.063 / 1.295 / 0.851 ns (+0.055 / +0.045 / +0.042) | the same; `make insertion-mark-bad` fails as it must |
| power, typical / fast (estimates) | | 59.57 / 74.54 mW | 62.45 / 77.73 mW | sign-off power, `make power-fast` |
| drop at 1.25 times, typical / fast | 24 mV / 26.4 mV | 3.09 / 4.09 mV; 3.52 / 4.65 mV | 3.68 / 3.57 mV; 4.17 / 4.04 mV | `make grid-report grid-report-fast` |
| current density at 1.25 times, typical / fast | 70% of the DC limits | 33.5% / 38.1% of it | 49.9% / 56.4% of it (a Metal1 cell pin); pads 34.9% / 39.5% | the same |
| scan chains | balanced, 0 mismatches | 4,040 and 4,041 flops | 4,041 and 4,040 flops, 0 mismatches | `make scan-shift` |
| global route before detailed routing | no edge over its real capacity | none | none (1,103 edges over the adjusted capacity) | the flow's global route |
| DRC with density and the extra rules, sealed and filled GDS | clean | 0 (recorded run at b2b1eb0) | 0, on the GDS with the GatPoly-rich fill (`signoff run signoff/corr_chip_compact.toml --only drc` at f9f9160, with the extra rules, 2,484 s); the recorded run, on 1.x's fill unit, failed GFil.g (GatPoly 14.00% of 15%) | sign-off drc |
| LVS, strict antenna deck | clean, 0 | clean, 0 | clean, 0 markers | sign-off lvs, `make antenna-strict` |
| BIST, four-state reset | pass, 0 unknown | pass, 0 | pass (ACC3 named when stuck), 0 | `make bist-netlist bist-stuck xcheck` |

### Release 2.1, the compact level `corr_chip_compact` with spare cells and the version in metal

Figures come from the compact level's recorded run on the layout of commit 32de287, routed DEF 9b227f4a
(`runs/signoff.csv`, rows `corr_chip_compact`, which replaced 2.0's), with the runs that decided the settings and the trial in `runs/mask.rst`.
The limits are 2.0's (`signoff/corr_chip_compact.limits.toml`). Release 2.0's figures are those of its release run
at f9f9160, which rebuilt its recorded layout.

| target | limit | 2.0 | 2.1 | run |
| --- | --- | --- | --- | --- |
| die area | at most 5,410,300 um2 | 5,410,276 um2 (2,326 um), core 1,606 um | the same | sign-off goals |
| utilization, placed (before the clock tree) | 64% to 66% | 64.8% | 65.2% (881,397 um2 of cells, 13,815 of them spares); routed 67.9%, recorded | `make check-floorplan LEVEL=corr_chip_compact` |
| spare cells, placed and routed DEF | every inserted cell, by type | none | 54 clusters of 18, 972 cells, all counted on both DEFs at their inserted places; farthest placed cell 151.9 um from a cluster; a DEF without one cluster fails | the same, `check-floorplan-routed`, `check-floorplan-case` |
| version pairs | each tie beside its partner | none (a folded constant) | 8 pairs abutting in one row, 1.92 um apart, on the routed DEF | `make check-floorplan-routed LEVEL=corr_chip_compact` |
| accumulator channels at placement | under 70% | 59.0%, 57.2%, 60.1% | 58.5%, 54.6%, 60.7% | `make channels LEVEL=corr_chip_compact` |
| equivalence with the 2.1 sources and their synthesis | proved | proved (1.1's sources) | proved, against the 2.1 sources and their synthesis | sign-off equiv and rtl |
| bench, gate simulation, coverage, mutants | as 1.0 | pass | 12 of 12 on RTL and both netlists; 99.4% and 97.0% coverage; 26 of 30 and 19 of 20 mutants, the same five survivors | sign-off bench, gatesim, coverage, mutants |
| setup with 5% OCV, every mode and corner | 0 | +0.345 ns | +0.395 ns (an adder-tree path) | sign-off slack |
| hold, every mode and corner | 0 | +0.077 ns | +0.132 ns | sign-off slack |
| reset release (recovery of `rst_n`) | 0 | +0.882 ns | +0.533 ns (a BIST collar's address register) | sign-off slack |
| insertion, worst flop, slow / typ / fast | 3.5 ns at slow (target 3.0) | 2.194 / 1.367 / 0.898 ns | 2.207 / 1.391 / 0.936 ns, the 108 spare flops counted | `make insertion insertion-corners` |
| time-mark register, slow / typ / fast | 1.1's (2.008 / 1.250 / 0.809 ns) within 0.1 ns | 2.063 / 1.295 / 0.851 ns | 1.978 / 1.252 / 0.834 ns (-0.030 / +0.002 / +0.025) | the same; `make insertion-mark-bad` fails as it must |
| power, typical / fast (estimates) | | 62.45 / 77.73 mW | 62.32 / 77.60 mW; clock network 9.50 mW (2.0: 10.25), and the spare flops' clock pins 0.77 mW | sign-off power, `make power-fast` |
| drop at 1.25 times, typical / fast | 24 mV / 26.4 mV | 3.68 / 3.57 mV; 4.17 / 4.04 mV | 3.70 / 3.79 mV; 4.19 / 4.29 mV | `make grid-report grid-report-fast` |
| current density at 1.25 times, typical / fast | 70% of the DC limits | 49.9% / 56.4% of it | 39.0% / 44.2% of it (a Metal1 cell pin); pads 34.8% / 39.4% | the same |
| routed wire, wire capacitance at typical | | 3.396 m, 515.7 pF | 3.439 m, 510.6 pF | sign-off routing and parasitics |
| scan chains | balanced, 0 mismatches | 4,041 and 4,040 flops | 4,041 and 4,040 flops, 4,041 and 4,039 shift cycles, 0 mismatches; the 108 spare flops are in no chain | `make scan-shift` |
| global route before detailed routing | no edge over its real capacity | none (1,505 over the adjusted capacity) | none (1,605 over the adjusted capacity) | the flow's global route |
| GatPoly and Activ density, sealed and filled GDS | at least 15% and 35% | 15.91% and 36.16% | 15.87% and 36.18% | the die's drawn and fill layers, read with KLayout |
| DRC with density and the extra rules | clean | 0 (`--only drc` at f9f9160) | 0, with the extra rules, in the recorded run (1,936 s) | sign-off drc |
| LVS, strict antenna deck | clean, 0 | clean, 0 markers | clean, 0 markers in 31 rules | sign-off lvs, `make antenna-strict` |
| BIST, four-state reset, `ID` read | pass, 0 unknown, 0x02 | pass, 0 | pass (ACC3 named when stuck), 0 unknown, `ID` 0x02 (a read expecting 0x03 fails) | `make bist-netlist bist-stuck xcheck id-read id-read-bad` |
| trial metal-only change: frozen against the 2.1 routed DEF | nothing added, moved or resized | | ports, pins, pin order, outline, placement, base layers and clock tree unchanged; cells added, moved, removed, resized 0, 0, 0, 0; 1 net rerouted, routing clean; `ID` reads 0x03 | `make version-trial` (a record, not a release) |

### Release 2.2, the metal-only level `corr_chip_compact_eco1`

Figures come from the level's recorded run within the release run at commit 423d573, routed DEF f4784133 (`runs/signoff.csv`,
rows `corr_chip_compact_eco1`, written again with the values of the first recorded run at cc3647e), with the layout
stage, the ring's move, the worst paths and the insertion comparison in `runs/metal.rst`. The limits are the compact
die's (`signoff/corr_chip_compact_eco1.limits.toml`); rows not listed are 2.1's.

| target | limit | 2.1 | 2.2 | run |
| --- | --- | --- | --- | --- |
| frozen against the 2.1 routed DEF: ports, pins, pin order, outline, placement, base layers, clock tree | unchanged, no exception | | unchanged | sign-off frozen |
| cells added, moved, removed, resized; nets rerouted | 0, 0, 0, 0; at most the change list's 9 routed nets and VSS | | 0, 0, 0, 0; 10 | sign-off goals |
| TopMetal2 space beside a line wider than 5 um over a run of more than 50 um (kit rule TM2.bR) | 5 um | 4.000 um in 2 gaps of 1,634.08 um between the VDD and VSS rings | 5.0 um; 0 gaps, the VSS ring's TopMetal2 sides 1 um nearer the core | `make wide-space` |
| spares taken | from the nearest cluster | none | 3 of cluster 29 (`dfrbp_1`, `mux2_1`, `or2_1`), 969 left; every spare counted on the routed DEF and the taken ones named | `make check-floorplan-routed LEVEL=corr_chip_compact_eco1` |
| equivalence with the 2.2 sources and their synthesis | proved | proved (2.1's) | proved | sign-off equiv and rtl |
| bench and gate simulation, floor bit in every record | pass | 12 of 12 | 12 of 12 on RTL and both netlists; seven hand-made floor-bit mutants caught; the bit absent at 17 taps | sign-off bench, gatesim; `make ci-metal` |
| mutants, all and control | 85% and 70% | 26 of 30, 19 of 20 | 26 of 30, 19 of 20, with the sample buffer's memory modelled with a port-collision check | sign-off mutants |
| setup with 5% OCV, hold, every mode and corner | 0 | +0.395 / +0.132 ns | +0.395 / +0.132 ns; through the new cells +2.998 ns (slow) and +0.168 ns (fast) | sign-off slack; `make metal-paths` |
| insertion, worst flop and time-mark register, slow / typ / fast | 3.5 ns; 1.1's within 0.1 ns | 2.207 / 1.391 / 0.936; 1.978 / 1.252 / 0.834 ns | the same; 106 sinks up to 12.5 / 7.4 / 4.1 ps later (coupling on one leaf net) | `make insertion insertion-corners insertion-compare` |
| power, drop, current density at 1.25 times | as 2.1 | 62.32 mW; 3.70 / 3.79 and 4.19 / 4.29 mV; 39.0%, pads 34.8% | the same; pads 34.9% (estimates) | sign-off power; `make grid-report grid-report-fast` |
| wire, vias | | 3,438.68 mm, 392,123 | 3,439.36 mm, 392,196 | sign-off routing |
| DRC with the extra rules, LVS, strict antenna deck | clean, 0 | 0, clean, 0 | 0 (2,086 s), clean, 0 markers | sign-off drc, lvs; `make antenna-strict` |
| scan chains; BIST; four-state reset; `ID` | 0 mismatches; pass; 0 unknown; 0x03 | 2.1's chains; pass; 0; 0x02 | 2.1's chains, 0 mismatches, the floor register in none; pass (ACC3 named when stuck); 0; 0x4D43030C (a read expecting 0x02 fails) | `make scan-shift bist-netlist bist-stuck xcheck id-read id-read-bad` |

### Release 3.0, the gated compact level `corr_chip_compact_lp`

Figures come from the level's sign-off run at 21fc5c0 (routed DEF 5fc467dd) and its project checks, and from its
recorded run at 21fc5c0, which wrote the rows `corr_chip_compact_lp` of `runs/signoff.csv` (run record
`runs/release.rst`, section Release 3.0 at 21fc5c0). The mends, their runs and the fill are in `runs/lp_mends.rst`; the power tables by unit and class, the gates'
enabled fractions and the gating attempts of the first 3.0 layout are in `runs/lp.rst`. The limits are the compact
die's with the power goal (`signoff/corr_chip_compact_lp.limits.toml`).

| target | limit | 2.2 | 3.0 | run |
| --- | --- | --- | --- | --- |
| workload power at typical | at most 54.0 mW | 62.32 mW | 47.49 mW (clock tree 7.82, gates 0.34, registers 20.26, logic 9.83, macros 7.35, pads 1.90) | sign-off power; `make power-report` |
| the five defects of 1.0 to 2.2 | each run fails without its mend and passes with it | fail | 5 of 5 fail on the copy without the mends, 5 of 5 pass | `make lp-defects lp-defects-before` |
| `rst_n` pulsed while blocks run, for a few core cycles and between two `core_clk` edges, and between two edges after a time mark, every assertion on | passes | not run | `reset_pulse` and `reset_between_edges` pass; without the history guards `tree_words_clocked` stops the first and `mark_sample_phase` the second at the first pulse; synthesis unchanged byte for byte (16d23b87) | `make lp-defects lp-defects-before`; `runs/lp_mends.rst` |
| bench and gate simulation; lock-step beside 2.2 | pass; outputs equal | 12 of 12 | 12 of 12 on RTL and both netlists; outputs equal in 12 runs, 182 held registers each with its assertion, 4 registers changed by the mark mend | sign-off bench, gatesim; `make lockstep` |
| mutants, all and control; hand mutants | 85% and 70%; all | 26 of 30, 19 of 20 | 26 of 30, 18 of 20; 44 of 44 gate mutants, 3 of 3 on the draw's survivor in the gain mend | sign-off mutants; `make gate-mutants mend-mutants` |
| equivalence of both netlists with the 3.0 RTL | proved | proved | proved | sign-off equiv and rtl |
| setup with 5% OCV, hold, every mode and corner | 0 | +0.395 / +0.132 ns | +0.356 ns (a carrier NCO path) / +0.128 ns (into the sample buffer's upper memory); gate enables at least +1.416 ns | sign-off slack; `make gate-paths` |
| shift outputs launched on the rising edge, strobed 10 ns after it | output delay 30 ns | 10 ns (not the strobe) | +1.550 ns at 30 ns (`res_data[0]`, slow) | sign-off slack |
| insertion, worst; time-mark register, slow / typ / fast | 3.5 ns; 1.1's within 0.1 ns | 2.207 ns; 1.978 / 1.252 / 0.834 ns | 2.294 ns; 2.021 / 1.256 / 0.821 ns (+0.013 / +0.006 / +0.012), behind one added buf_2 | `make insertion insertion-corners` |
| TopMetal2 space beside a line wider than 5 um over a run of more than 50 um (kit rule TM2.bR) | 5 um | 5.0 um; 0 gaps | 5.0 um, 0 gaps: the rings drawn 5 um apart | `make wide-space` |
| drop and current density at 1.25 times | 24.0 / 26.4 mV; 70% | 3.70 / 3.79, 4.19 / 4.29 mV; 39.0%, pads 34.9% | 2.77 / 2.77, 3.13 / 3.12 mV; 36.3% (41.0% at fast), pads 27.0% (30.5%) (estimates) | `make grid-report grid-report-fast` |
| pins above 2.0 ns of slew on the routed wires | 0 | 26 | 0 | `make slew-margin` |
| utilization at placement; die | 3.0's plan 64% to 66%, now 68% to 71%; 5,410,300 um2 | 65.2% | 69.7% (65.3% before the mends; the second time-mark record store is about 115,000 um2); 5,410,276 um2 | `make check-floorplan`; sign-off goals |
| Metal2 density, die and 800 um windows | 35% and 25% | met | 41.03% and 32.2% (Metal2 fill shaped from the free area) | KLayout on the GDS; sign-off drc |
| DRC with the extra rules, LVS, strict antenna deck | clean, 0 | 0, clean, 0 | 0 with the extra rules (2,518 s), clean, 0 markers | sign-off drc, lvs; `make antenna-strict` |
| scan chains; BIST; four-state reset; `ID` | 0 mismatches; pass; 0 unknown; 0x03 | 4,041 and 4,040; pass; 0; 0x03 | 4,751 and 4,750, 0 mismatches; pass (ACC3 named when stuck); 0; 0x4D43030C | `make scan-shift bist-netlist bist-stuck xcheck id-read` |

### Defects of releases 1.0 to 2.2

Releases 1.0 to 2.2 stay as built, and each has these defects, all in RTL that it takes from 1.0. Release 3.0 mends
them (design notes, section Mends; hand-off notes, section Defects of releases 1.0 to 2.2).

| defect | input that shows it | what comes out | 3.0 run |
| --- | --- | --- | --- |
| a channel set up afresh while its last record waits overwrites that record | the channel disabled, set up with `first_block` in the record's bank and enabled again before the dump has read the record | the record keeps its header and carries the new integration's sums | `rebank_pending` |
| an `AID_GAIN` write meeting a block mixes the gain's digits | a write to `AID_GAIN` while blocks run with aiding on | the block's code advances at the rate of a gain made of new upper and old lower digits, and the error stays in the code phase | `aid_gain_write` |
| `CONTROL[1]` during a write-back leaves words from two blocks | the datapath reset set while blocks run | one channel's word 0 from the last block and words 1 to 3 from the one before | `reset_writeback` |
| a disable just after the state fetch starts a new integration | a `CHANNEL_ENABLE` write that lands between a channel's state prefetch and the load of its word 3 | the block replaces the running bank's accumulators as a first block | `disable_at_fetch` |
| a mark while the previous mark's record leaves is dropped | a mark after that record's first nibble and before its last | the mark is dropped and sets the mark dropped flag | `mark_while_sending` |
| shift-mode outputs signed off against a later strobe | the tester strobing at 10 ns after the rising edge | sign-off held the outputs launched on the rising edge to 30 ns after it, not 10 ns | sign-off slack of 3.0's shift mode |

## Status

Closed, release 1.0: the interface specification and the design plan, the review table, the reference model, the
RTL of every unit at full size (NUM_TAPS 12, sized from the first synthesis), the self-checking testbench (12 runs,
one of them with a test-mode phase), constraints for the func, shift and mbist modes, the floorplan with the pad
ring, macros, designed power grid and scan chains, placement, clock tree, routing, fill, seal ring and GDS through
`make`; the grid sized from the IR and current maps, with a record of before and after; the whole sign-off run on
the final layout and its record, with the worst paths of each mode; the reset crossings, verified by the sign-off
command as reset crossings in func and mbist; the output pads within their Liberty limits at the constraints' board
loads; the project's checks of insertion, drop and current density at 1.25 times peak, scan shift, the four-state
reset simulation, BIST on sign-off's final netlist and the antenna rules read strictly, all run by `make signoff`;
the hand-off notes with their views. RTL freeze is declared at the outline: the core is 1,816 um square (50% at
placement), giving a 2,536 um die.

Closed, release 1.1: `METRIC_FLOOR` in the interface page, the design notes (section Release 1.1) and the review
rows E1 to E5; the RTL, model, bench and case changes as patches in `eco/`, applied by `make eco-src` to a copy in
the build folder, with the 1.0 sources unchanged; the change as a patch netlist, proved equal to the patched RTL once
spliced into the 1.0 netlist (`make eco-prove`); the ECO stage in `flow/eco/` on the rebuilt 1.0 database (`make
eco`, about three minutes) with its own chain report; the ECO's sign-off configuration with the frozen check from
the 1.0 routed DEF, goals on cells added, moved and nets rerouted, and 1.0's crossings, scan entries and planted
faults; every project check on the ECO layout (`LEVEL=corr_chip_eco1`); `make signoff` for both levels; CI with the
ECO's function checks, the hand-made floor mutants and the ECO through placement with the early check; the unit
benches in `tests/unit`, run by `make unit-tests` and CI; the ECO's record and pictures (`runs/eco1.rst`).

Closed, release 2.0 (`corr_chip_compact`): the settings by level in `flow/levels`, with every shared script
defaulting to 1.x's values and the 1.0 routed DEF (0ab3ba4e) and the 1.1 ECO's (aa96b195) rebuilt unchanged; the
compact outline from the first placement (873,019 um2 of cells, a 1,606 um core, a 2,326 um die), the floorplan with
the column under the state macro's halo, the level's placement density from the row area, timing-driven global
placement, the `rst_n` branches to the reset synchronizers and the divider, the traced clock-data nets, the
time-mark register's clock cell, the design notes' Release 2.0 section and the review rows C1 to C5 with their tests;
the layout through routing, fill, seal ring and GDS by `make`; the compact level's sign-off configuration and its
recorded run, in which every check but the DRC passed; the project's checks at that level (floorplan and
utilization, insertion at three corners with the time-mark match and its failing case, the grid at typical and fast,
scan shift, BIST with its stuck bit, the four-state reset simulation, the strict antenna deck, the pad order against
1.0's table with its failing case, the time-mark multicycle in every stage with its failing case); `make signoff`
for all three levels; CI with the compact level through placement.

Also closed, release 2.0: the recorded run's DRC failed GFil.g (global GatPoly density 14.00% against 15%); the
compact level's fill now takes a GatPoly-rich unit (`FEOL_FILL = poly`, GatPoly 15.91%, Activ 36.16%), and the
sign-off command's DRC with the extra rules passed on that GDS (`--only drc` at f9f9160); the release run of all
three levels (section Release 2.0 below).

Closed, release 2.1 (`corr_chip_compact`, replacing 2.0): the design notes' Release 2.1 section, the interface
page's note that the version is set in metal, the hand-off notes' spare cells, version pairs and metal-only steps,
and the review rows M1 to M5 with their tests; the version field as tie cells with partners, one patch on 1.1's
patched sources in `mask/`, with its own design file and synthesis, and CI's design and bench checks on it; 54
spare clusters inserted fixed before global placement on a lattice derived from the row area, the version pairs
side by side after detailed placement, and the floorplan check's spare count, reach and pair distances on the
placed and routed DEFs, with its failing case; the 2.0 review's findings on wire, power and the worst path, each
with its cause, and the tree, timing-weight and margin settings that answer them; the time-mark register within
0.03 ns of 1.1's; the trial metal-only change with its frozen run and `ID` reads; the recorded run and the project's
checks at the level (SIGNOFF PASS, 31 checks passed, on the layout of 32de287); the release run of all three levels
(section Release 2.1 below).

Closed, release 2.2 (`corr_chip_compact_eco1`): the interface page's floor bit and version 0x03, the design notes'
Release 2.2 section, the hand-off notes' spares taken and left and the steps of the next metal-only change, and the
review rows F1 to F5 with their tests; the 2.2 sources as patches in `metal/` on a copy made of 2.1's RTL and 1.1's
patched bench, model and model tests, with its own design file and synthesis; the bench checking the floor bit of
every record, the seven hand-made mutants and the 17-tap unit bench, all in CI (`make ci-metal`); the change list
and the scripted layout stage (`make metal-eco`), routing the changed nets alone with every other net held; the
frozen check with no exception and the goals on cells and rerouted nets; being an ECO as a level setting, with every
project check at the new level, the insertion compared sink by sink with 2.1's; the sample buffer's memory modelled
with a port-collision check at that level; the recorded run (SIGNOFF PASS, 32 checks passed, with the extra DRC
rules); the release run of all four levels (section Release 2.2 below).

Closed, release 3.0 (`corr_chip_compact_lp`): the power report by unit and class from sign-off's instance table, 2.2
and 3.0 side by side with each gate's enabled fraction, and its failing cases; the 3.0 copy of 2.2's copy with
patches to the RTL alone (`lp/`), its own design file and synthesis; the clock gates by group with registered
enables, the synchronous reset in each, `scan_en` on every test enable and the BIST enable in every macro pin
register's enable; the stop assertions and the clocked-when-read assertions, the lock-step run beside 2.2 with its
held registers, and 44 hand mutants of the gates; the sign-off draw on the first 3.0 RTL; spare clock gates with
tie pairs and their floorplan checks; the layout on 2.1's floorplan with the slew margin mended; the time-mark
register within 0.1 ns of 1.1's at all three corners; the level's sign-off configuration,
its recorded figures and the release run (section Release 3.0 below); the design notes' Release 3.0 section, the
review rows G1 to G5, the hand-off notes' spare gates and the interface page's note; CI with the 3.0 copy's design
and bench checks, the gate mutants, the lock-step run and the level through placement.

Also closed, release 3.0: the five defects of releases 1.0 to 2.2, each mended at its cause in a patch of the 3.0
copy (`lp/mend_*.patch`), with a run of the 3.0 bench (`lp/bench.patch`, with the model's bank rule and its model
test) that fails on the copy without the mends and passes with them (`make lp-defects lp-defects-before`, in CI and
the level's checks); `time_mark`'s second mark moved so that it is dropped at every release; the lock-step run's
registers changed by the mark mend, listed with their patch; the hand mutants of the draw's survivor in the gain
mend (`make mend-mutants`); the shift-mode outputs launched on the rising edge held to the tester's strobe (output
delay 30 ns in the constraints and the level's sign-off configuration, met by +1.550 ns), with `tdo` and `res_clk`
given their own window in the interface page and the hand-off notes; the layout laid out once more, with the routed
ECO stage no longer needed (it stays in the tree, out of the build and CI, and runs at commit 4d3bc9c); the shaped Metal2
fill for Metal2 density; the interface page's bank rule, write-back through `CONTROL[1]` and
disable at the fetch; the design notes' Mends section, the review's survivor 22 and the hand-off notes' defects of
1.0 to 2.2; the run record `runs/lp_mends.rst`. `tree_words_clocked` and `mark_sample_phase` judged only over a history that no `rst_n` low period interrupts, read from registers that `rst_n` clears at once (`lp/mend_tree_history.patch`, `lp/mend_mark_history.patch`, netlist unchanged), with the bench runs `reset_pulse` and `reset_between_edges`, which fail without them; the other assertions that read `$past` were read for the same fault and hold (design notes, section Power intent and its checks). The interface page also states test mode's limits (channel state
over the ring, records at 18 taps or more) and thirteen points made exact, each read against the RTL, among them
that a ring command on channel state in test mode waits for an idle sequencer, which with `CONTROL` bit 0 alone
comes 133 core cycles after the write that sets it, and that a status record's status bits are read at the field's
second word.

Also closed, release 3.0: one run of `make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release` from a clean
clone of 93661e9 signed off all five levels in turn (181 minutes; run record `runs/release.rst`, section Release
3.0 at 93661e9).

Also closed, release 2.2 (commit 423d573): the core ring's VSS TopMetal2 sides moved 1 um toward the core in 2.2's
metal-only change, with their TopVia2 arrays, port shapes and pad strap ends (`scripts/ring_space.py`, a step of
`make metal-eco` with its counts checked), so that the VDD and VSS rings keep the kit's 5 um beside a TopMetal2 line
wider than 5 um (TM2.bR); the project's check of that rule without shielding at every level (`make wide-space`),
with its drawn bad and clean cases in CI (`make wide-space-bad`); the goal on rerouted nets at 10; the level's
recorded run with the kit's extra DRC rules and its release run, within the release run of all five levels at
423d573 (section Release 2.2); the design notes' section Supply ring space, review row F6, the hand-off notes'
supply grid and 2.2 steps, the run record's section Supply ring space and the pictures of the ring at 2.1 and 2.2
(`runs/corr_chip_compact_ring.png`, `runs/corr_chip_compact_eco1_ring.png`).

Also closed, release 3.0 (commit 21fc5c0): the core ring's VDD and VSS rings drawn 5 um apart in 3.0's floorplan
(`RING_SPACING` in the level's settings; the power grid script keeps 4 um for the other levels), so that 3.0 keeps
the kit's 5 um beside a TopMetal2 line wider than 5 um (TM2.bR), and the level laid out anew from its floorplan,
with the time-mark register's clock behind one added buf_2 so that it latches the mark within 0.1 ns of 1.1 at every
corner; `make wide-space` finds 0 gaps on the 3.0 GDS, where it found two 4 um gaps before; the level signed off
again with the kit's extra DRC rules and with the release bars, and every project check of the level passing (section
Release 3.0); the design notes' section Supply ring of Release 3.0, review row F6, the hand-off notes' supply grid
and 3.0 figures, the run record's section Release 3.0 at 21fc5c0 and the picture of 3.0's ring
(`runs/corr_chip_compact_lp_ring.png`). The ring step that moved 3.0's VSS ring after routing, which the new layout
no longer needs, stays in the tree, outside the build and CI; it runs at commit cb3159a.

Nothing is open in `signoff/pending`.

Known misses:

- `corr_chip:drc:rule/TM2.bR`, `corr_chip_eco1:drc:rule/TM2.bR` and `corr_chip_compact:drc:rule/TM2.bR`
  (releases 1.0, 1.1 and 2.1): the core ring's VDD and VSS rings are 4 um apart, and on their TopMetal2 sides
  (south and north) that is under the kit's 5 um beside a TopMetal2 line wider than 5 um over a run of more than
  50 um. Each of these GDS has two such gaps of 4.000 um, over 1,844.32 um at 1.x
  (centres (1268.16, 346.88) and (1268.16, 2197.06) um) and over 1,634.08 um on the compact die (centres
  (1163.04, 346.88) and (1163.04, 1985.38) um). `make wide-space` fails on each of these levels in `make signoff`,
  so that target ends with a failure while these stand. The sign-off command's DRC, which runs the kit's deck, does
  not report them (run record "Release 2.2: the floor bit in metal", section Supply ring space). Releases 2.2 and 3.0
  meet the rule: 2.2's metal-only change moves the VSS ring's TopMetal2 sides 1 um toward the core, and 3.0's
  floorplan draws the rings 5 um apart.

Known weaknesses:

- The sign-off command's DRC runs the kit's deck, whose TM2.bR check does not see a gap between two TopMetal2 lines
  that are both wider than 5 um, since the wide line's own edge shields it. The project's `make wide-space` checks
  that rule without shielding at every level, and only that rule. The deck's other rules of that form, M1.e, M1.f
  and Mn.e, Mn.f on Metal2 to Metal5, were read the same way once on the GDS of all five levels (a scratch script,
  not among the checks) and gave no pair that the deck's shielded check did not; they are not checked again.

- Five mutants survive the sign-off draw at every release (the same draw and verdicts at 1.1 and 2.0): the BIST
  command echo on SBUF1, bit 26 of the mark's cycle count, the `scan_en` pad and a clock gate's test enable stuck at
  0 (both show only while `scan_en` is 1, which the RTL and the netlist answer differently), and an inverted record
  start at 12 taps. The design review (section Surviving mutants) gives the argument for each. The sign-off bench
  holds at most 12 runs and may not force a signal inside the design, so the BIST run with a fault on a memory's
  output that would catch the command echo cannot be one of its runs. Five of the hand-made floor mutants are caught
  by one bench run only.
- The setup margin is thin at 1.x: +0.035 ns at 1.0 and +0.008 ns at 1.1 on `rst_n` into the TAP's reset
  synchronizer, a release bounded by one period from the pad. The trace on the 1.0 layout (`runs/compact.rst`) found
  ten buffers (1.09 ns) that the slew and fanout repair strung on the tree's leaf net to the synchronizer's bypass
  gate. The 1.x layouts keep it; the compact die gives the synchronizers a branch of their own.
- The compact die's worst current density, 56.4% of the limit at the fast corner in a Metal1 cell supply pin, is
  higher than 1.x's 38.1%, since its rows draw more current per micron; the mesh keeps 1.x's 75 um pitch.
- The compact die's GatPoly density relies on the fill unit with more GatPoly: 15.91% against the minimum of 15%.
- At 1.1 the floor register's clock arrives 0.495 ns after the mean of the port registers, 5 ps inside the 0.5 ns
  rule, because its gate and leaf add a buffer level to the tree.
- The check that a floor write meeting a dump gives one record one value for all its flags (`+test=max_rate`) was
  timed by trying write times. If the dump timing moves, the run still passes with either outcome, but no longer
  shows that property.
- The routed hold repair runs one round at every level, since a second round stopped the layout tool with an
  internal error on an earlier 1.0 layout and again on the compact layout (`tools/README.rst` gives the messages).
- The multicycle path of the time mark rests on the RTL and bench assertions named beside it in the constraints, not
  on a formal proof.
- At 2.1 slew and capacitance are repaired to 80% and 90% of their limits on the global route's parasitics, which
  took away 2.0's 2.47 ns net on the worst path, but the detailed router's detours leave 26 pins over 80% of the slew
  limit on the routed wires (2.0: 18), the worst at 2.30 ns of 2.51; the routed repair round mends only broken
  limits (`runs/mask.rst`).
- The 108 spare flops hang on the core tree and draw 0.77 mW at their clock pins (an estimate), the price of spare
  registers that need no change to the tree.
- The trial metal-only change ran the sign-off command's frozen and routing checks and the `ID` read, not a whole
  sign-off, since it is a record and its function differs from the 2.1 sources by one bit.
- The spares' reach is sampled every 20 um along every second row; the farthest placed cell is 151.9 um from a
  cluster's centre, against the plan's 150 um.
- At 2.2 the sign-off mutant draw changes with the new module and meets its bar exactly, 26 of 30, with two new
  survivors that cannot show at 12 taps (the flags gate's test enable stuck at 1, bit 10 of `flag_word`'s OR stuck
  at 0). It reaches the bar only with the sample buffer's memory simulated by the project's model, which flags a
  same-edge access of both ports to one word; the kit's model lets the collar's command echo pass (25 of 30). The
  model is used at the 2.2 level alone.
- At 2.2 the floor register and its mux cannot be reached by scan, and the floor register holds an unknown value in
  capture: a pattern that captures `word_q[15]` through the flags field must mask it.
- At 2.2, 106 clock sinks below one leaf net arrive up to 12.5 ps later than at 2.1 at the slow corner, from the
  coupling of a new wire; setup and hold are unchanged, and a wider spacing rule on the changed nets was not tried.
- At 2.2 the routed slew margin of 2.1 (26 pins over 80% of the limit) stays; the spare buffers are kept for
  changes of function and their hold fixes. Release 3.0 mends it (0 pins).
- At 3.0 the lock-step comparison with 2.2 is a simulation over the bench's 12 runs, not a proof, and its held
  registers rest on the RTL assertions that name them. The sign-off draw simulates the design as Yosys writes it,
  without the RTL's assertions, so its survivors 9 (a clock gate's test pin) and 103 (a collar's issue) are caught
  only by the project's own hand mutants, and survivor 22 (an upper `AID_GAIN` digit's bit 0 in the aiding product)
  only by the gain mend's own run, which is not among the sign-off bench's 12.
- At 3.0 the routed repair round reads the functional mode alone. The datapath's window keeps one cycle before and
  one after the slot steps it needs; a window three cycles shorter fails `tree_words_clocked`.
- At 3.0 the mark mend holds a second record store, 1,396 flops and about 115,000 um2, so placement utilization is
  69.7%, above the 64% to 66% that 3.0 was planned at, and the current density at fast is 29.5% of the limit
  (24.7% before the mends). Metal2 reaches its minimum densities (35% of the die, 25% of any 800 um window) only
  with fill shaped from the free area (40.90% and 32.0%); tiles gave 34.37% and 21.4%.
- The mends' runs check what the defect reports describe, not every cycle: `disable_at_fetch` reaches the five-cycle
  window at two of its six offsets, and `mark_while_sending` makes second marks at five delays. A ring write merged
  into word 3 of a running block can still point it at a bank that the dump holds, which the interface page does not
  let software do, and a write-back cut by `rst_n` can still leave words from two blocks, which the page tells
  software to answer by setting every channel up afresh. Where a disable during the state fetch meets an epoch in the
  same block, the chip processes the block and hands nothing to the dump, while the model would flip the bank and
  hand the record over; `disable_at_fetch` keeps its epochs away from the disables, so no run shows it.
- At 3.0 the runs that pulse `rst_n` reach some points, not every cycle: `reset_pulse` eight points of one slot,
  `reset_between_edges` eight successive cycles of one slot and the first two cycles after a time mark is sampled.
  The reading of the other `$past` assertions for a history across a reset is an argument in the design notes, not
  a proof.
- Releases 1.0 to 2.2 keep the five defects and were signed off with an output delay of 10 ns on the shift-mode
  outputs (section Defects of releases 1.0 to 2.2). Their RTL assertion `mark_sample_phase` can stop a simulation
  after an `rst_n` pulse that falls and rises between two `core_clk` edges within a cycle or two after a time mark
  was sampled; the chip is not at fault, only the assertion.
- At 3.0 the version pairs' placement script puts a partner beside its tie without looking at the other ties
  that are not yet fixed; on one trial placement two ties overlapped. The recorded layout has all eight pairs
  1.92 um apart.

## Release 1.0

Release 1.0 is commit 2b817c2. From a clean clone of it and an empty build folder, `make signoff THREADS=8
SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release` rebuilt the layout, ran the sign-off command with the release bars, the
project's checks and the hand-off in 40 minutes, and ended in SIGNOFF PASS: 32 checks passed (frozen and levels
not applicable), the locked die-area goal met, the three planted faults caught, the committed pad order equal to the
one built, and every recorded figure equal (`runs/release.rst`). Closed at this release: everything listed under
Status as closed for release 1.0. Open then: nothing in `signoff/pending`; the weaknesses above that concern 1.0,
and the unit benches, which were not yet run by `make` or CI.

## Release 1.1

Release 1.1 is commit 76d6a0b. From a clean clone of it and an empty build folder, `make signoff THREADS=8
SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release` rebuilt release 1.0 from RTL to the sealed GDS (routed DEF equal to the
1.0 release run's) and signed it off, built the ECO on its routed database (routed DEF equal to the recorded ECO
run's), signed that off, and ran every project check and the hand-off of both levels:

- `corr_chip` (release 1.0): SIGNOFF PASS, 32 checks passed (frozen and levels not applicable), every recorded
  figure within its bounds, the three planted faults caught.
- `corr_chip_eco1` (release 1.1): SIGNOFF PASS, 33 checks passed (levels not applicable), among them frozen against
  the 1.0 routed DEF, the goals on cells added (296), moved (0) and nets rerouted (482), equivalence with the patched
  RTL and its synthesis, the patched bench on both netlists, the three planted faults on the ECO's layout, and every
  recorded figure.

The project's checks passed at both levels (run record "Release 1.0 run", section Release 1.1, `runs/release.rst`).
Closed at this release: everything listed under Status. Open: nothing in `signoff/pending`; the known weaknesses
listed above. The level to take is release 1.1.

## Release 2.0

Release 2.0 is commit f9f9160. From a clean clone of it and an empty build folder, `make signoff THREADS=8
SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release` rebuilt and signed off the three levels in turn in 132 minutes, and ran
every project check and the hand-off of each (run record "Release 1.0 run", section Release 2.0, `runs/release.rst`):

- `corr_chip` (release 1.0): SIGNOFF PASS, 32 checks passed (frozen and levels not applicable); routed DEF equal to
  its release run's (0ab3ba4e).
- `corr_chip_eco1` (release 1.1): SIGNOFF PASS, 33 checks passed (levels not applicable); the ECO's routed DEF equal
  to its recorded run's (aa96b195).
- `corr_chip_compact` (release 2.0): SIGNOFF PASS, 32 checks passed (frozen and levels not applicable), among them
  the die-area goal (5,410,276 of at most 5,410,300 um2), equivalence with the patched RTL and its synthesis, the
  patched bench on both netlists, the three planted faults on the compact layout, the compact die's pad table and
  every recorded figure; routed DEF equal to its recorded run's (56a93f37). The release leaves out the kit's extra
  DRC rules at this size; they passed on the same GDS in the `--only drc` run at f9f9160.

The project's checks passed at all three levels: at the compact level utilization 64.8% placed, the time-mark
register within 0.055 ns of 1.1's at each corner, drop 3.68 / 3.57 mV at typical and 4.17 / 4.04 mV at fast, scan
shift and BIST on the final netlist, the four-state reset, the strict antenna deck, the pad order and the time-mark
multicycle, each with its failing case where it has one. Closed at this release: everything listed under Status.
Open: nothing in `signoff/pending`; the known weaknesses listed above. A customer took release 1.1 where a package
or board was made for the 1.x die, and release 2.0, the smaller die, for new builds, until release 2.1 replaced it.
Release 2.0 is rebuilt from this commit.

## Release 2.1

Release 2.1 is commit f2e87ad. From a clean clone of it and an empty build folder, `make signoff THREADS=8
SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release` rebuilt and signed off the three levels in turn in 80 minutes, and ran
every project check and the hand-off of each (run record "Release 1.0 run", section Release 2.1, `runs/release.rst`):

- `corr_chip` (release 1.0): SIGNOFF PASS, 32 checks passed (frozen and levels not applicable); routed DEF equal to
  its release run's (0ab3ba4e).
- `corr_chip_eco1` (release 1.1): SIGNOFF PASS, 33 checks passed (levels not applicable); the ECO's routed DEF equal
  to its recorded run's (aa96b195).
- `corr_chip_compact` (release 2.1): SIGNOFF PASS, 32 checks passed (frozen and levels not applicable), among them
  the die-area goal (5,410,276 of at most 5,410,300 um2), equivalence with the 2.1 sources and their synthesis, the
  bench on both netlists, the three planted faults on the 2.1 layout, the compact die's pad table and every
  recorded figure; routed DEF equal to its recorded run's (9b227f4a). The release leaves out the kit's extra DRC
  rules at this size; they passed on the same GDS in the recorded run.

The project's checks passed at all three levels: at the compact level 972 spare cells counted at their places on
the routed DEF, the eight version pairs abutting, the time-mark register within 0.030 ns of 1.1's at each corner,
drop 3.70 / 3.79 mV at typical and 4.19 / 4.29 mV at fast, scan shift and BIST on the final netlist, the four-state
reset, the strict antenna deck, the pad order, the time-mark multicycle and the `ID` read (0x02), each with its
failing case where it has one. The trial metal-only change (`make version-trial`, a record and not part of the
release) passed the sign-off command's frozen check against the 2.1 routed DEF with no cell added, moved, removed or
resized and one net rerouted, and its netlist reads `ID` version 0x03 (`runs/mask.rst`). Closed at this release:
everything listed under Status. Open: nothing in `signoff/pending`; the known weaknesses listed above. A customer
took release 1.1 where a package or board was made for the 1.x die, and release 2.1 for new builds and for anything
made for 2.0, until release 2.2.

## Release 2.2

Release 2.2 is commit 423d573. It replaces commit 90cbe1a, whose layout (routed DEF a3e10b37, built the same at
every later commit up to 254552c) keeps 2.1's core ring, with the VDD and VSS rings' TopMetal2 sides 4 um apart,
under the kit's 5 um (TM2.bR); that layout is not to be made. 423d573's metal-only change is 90cbe1a's with the VSS
ring's TopMetal2 sides moved 1 um toward the core (routed DEF f4784133), and every level now runs `make wide-space`.
From a clean clone of 423d573 beside the lock's source, with an empty HOME, `make signoff THREADS=8
SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release METAL_SIGNOFF_ARGS=--record` ran all five levels in 185 minutes: SIGNOFF
PASS at 1.0 (32), 1.1 (33), 2.1 (32), 2.2 (32, its recorded run, with the kit's extra DRC rules, which passed in
2,086 s) and 3.0 (32). The target ended with a failure, since `make wide-space` fails at 1.0, 1.1, 2.1 and 3.0
(Known misses); it passed at 2.2 with no gap, and every other project check passed at every level. Routed DEFs:
1.0 0ab3ba4e, 1.1 aa96b195, 2.1 9b227f4a, 3.0 87f702df, each as before. In the same build folder `make
signoff-level LEVEL=corr_chip_compact_eco1 SIGNOFF_ARGS=--release` then gave SIGNOFF PASS at 2.2 with the release
bars (33 checks passed, the lock and the recorded figures among them), and every project check of the level passed
again, in 28 minutes with status 0 (run record `runs/release.rst`, section Release run at 423d573).

The first release 2.2 was commit 90cbe1a. From a clean clone of it and an empty build folder, `make signoff THREADS=8
SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release` rebuilt and signed off the four levels in turn in 145 minutes (a CI run
shared the machine for its first 18), and ran every project check and the hand-off of each (run record "Release 1.0
run", section Release 2.2, `runs/release.rst`):

- `corr_chip` (release 1.0): SIGNOFF PASS, 32 checks passed (frozen and levels not applicable); routed DEF equal to
  its release run's (0ab3ba4e).
- `corr_chip_eco1` (release 1.1): SIGNOFF PASS, 33 checks passed (levels not applicable); routed DEF aa96b195.
- `corr_chip_compact` (release 2.1): SIGNOFF PASS, 32 checks passed (frozen and levels not applicable); routed DEF
  9b227f4a.
- `corr_chip_compact_eco1` (release 2.2): SIGNOFF PASS, 33 checks passed (levels not applicable), among them frozen
  against the 2.1 routed DEF with ports, pins, pin order, outline, placement, base layers and clock tree kept and no
  exception, the goals on cells added, moved, removed and resized (0 each) and nets rerouted (9), equivalence with
  the 2.2 sources and their synthesis, the bench with the floor bit on RTL and both netlists, the mutants (26 of 30
  and 19 of 20), the three planted faults on the 2.2 layout and every recorded figure; routed DEF equal to its
  recorded run's (a3e10b37). The release leaves out the kit's extra DRC rules at this size; they passed on the same
  GDS in the recorded run.

The project's checks passed at all four levels: at 2.2 every spare counted and the three taken named, the version
pairs, insertion at three corners as 2.1's with 106 sinks up to 12.5 ps later, drop 3.70 / 3.79 mV at typical and
4.19 / 4.29 mV at fast, scan shift and BIST on the final netlist, the four-state reset, the strict antenna deck (0
markers), the pad order, the time-mark multicycle in 2.1's stages and the ECO's own, and the `ID` read (0x03 on
2.2's netlist; 0x02 on 2.1's, where the read expecting 0x03 fails), each with its failing case. Closed at this
release: everything listed under Status. Open: nothing in `signoff/pending`; the known weaknesses listed above. A
customer takes release 1.1 where a package or board is made for the 1.x die, and release 2.2 for new builds and for
anything made for 2.0 or 2.1; it is made on 2.1's base layers.

## Release 3.0

Release 3.0 is commit 21fc5c0. It replaces commit 93661e9, whose layout (routed DEF 87f702df, built the same at every
later commit up to 5451117) keeps 2.1's core ring, with the VDD and VSS rings' TopMetal2 sides 4 um apart, under the
kit's 5 um (TM2.bR); that layout is not to be made. 21fc5c0 has 93661e9's sources and synthesis (16d23b87), and its
floorplan draws the rings 5 um apart, so the level is laid out anew from the floorplan (routed DEF 5fc467dd), with one
buf_2 added ahead of the time-mark register's clock pin. In the working checkout, `make signoff-level
LEVEL=corr_chip_compact_lp THREADS=8 SIGNOFF_THREADS=10` gave SIGNOFF PASS (32 checks passed, the kit's extra DRC
rules among them, 2,518 s; the record check against the figures that 6b2df0b's recorded run wrote passed), and every project check of
the level passed, `make wide-space` with 0 gaps among them (61 minutes, status 0). The sign-off command then ran again
on the same layout with the release bars, which leave the extra DRC rules out at this size: SIGNOFF PASS (32 checks
passed); and once more as the level's recorded run (`--record`, with the extra DRC rules, 2,827 s): SIGNOFF PASS (31
checks passed, the record written to `runs/signoff.csv`). The other levels were not built again at 21fc5c0. Against 423d573, whose
release run built them (section Release 2.2), their sources and settings are unchanged, the power grid script draws
their ring 4 um apart by its default, and the Makefile's ring step acts only for a level that sets `RING_MOVE`, which
none does. The earlier 3.0 commits (4d3bc9c, with the five defects; 1177056 and
534d870, whose assertions could stop a simulation after a short `rst_n` pulse; 93661e9) are not to be built.

Release 3.0 draws 47.49 mW of workload power at typical against 2.2's 62.32 mW and the goal of 54.0 mW (estimates
from activity without cell delays), with setup +0.356 ns, hold +0.128 ns, the shift outputs +1.550 ns inside the
tester's strobe, insertion at most 2.294 ns and the time-mark register at 2.021 / 1.256 / 0.821 ns. Closed at this
release: everything listed under Status for 3.0. Open: nothing in `signoff/pending`; the known weaknesses listed
above. A customer takes release 3.0 for new builds, on the same package and board as 2.x; release 2.2 wherever 2.1's
base layers are held; release 1.1 for the 1.x package.

## Building and testing

The tests that CI runs:

    make ci

This runs, for release 1.0, the sign-off command's lock, design, bench, coverage and mutants checks, the model's
unit tests, the unit benches in `tests/unit` (`make unit-tests`), the flow through placement with its floorplan and
scan checks, the equivalence check of the placed netlist against the RTL and the sign-off command's early checks on
the placed layout. For release 1.1 it then applies the patches (`make eco-src`), runs the same function checks on
the patched sources, builds the patched bench on each of 15 hand-made mutants of the floor logic (`make
eco-floor-mutants`), routes the 1.0 layout and runs the ECO through placement (`make eco-place`) with the sign-off
command's early checks. For release 2.1 it applies the version patch to a copy of the patched sources (`make
mask-src`), runs the sign-off command's design and bench checks on them (`make signoff-function-compact`), and runs
the compact level through placement with its floorplan, utilization, spare-cell and scan checks and their failing
cases, the time-mark multicycle check and its failing case, the equivalence check and the early checks (`make
ci-flow LEVEL=corr_chip_compact`). For release 2.2 it makes the 2.2 copy of the sources (`make metal-src`) and runs
the sign-off command's design and bench checks on it, the copy's model tests, the seven hand-made mutants of the
floor bit with a table that must fail, and the unit bench of the flag word at 12 and 17 taps (`make ci-metal`). For
release 3.0 it makes the 3.0 copy (`make lp-src`) and runs the sign-off command's design and bench checks on it, the
copy's model tests, the runs of the five mended defects and of `rst_n` pulses in mid-traffic on the copy and on a
copy without the mends (`make lp-defects lp-defects-before`), the hand mutants of the gain mend and of the clock gates (`make mend-mutants
gate-mutants`), the lock-step run beside 2.2 and its failing case (`make lockstep lockstep-bad`), and the 3.0 level
through placement with its floorplan, spare-gate, multicycle and equivalence checks (`make ci-lp`). Last, the
TopMetal2 wide-line space step runs on its drawn bad case, which must fail with its two gaps, and its clean case
(`make wide-space-bad`). A clean clone of 45df033 took 28 minutes (1,698 s) with an empty HOME.

Each level has a settings file in `flow/levels` (build folder, sources, core side, macro places, grid pitch,
placement density, port trees, clock cells, routed hold rounds, fill unit, floorplan-check bounds), and the shared
scripts default to release 1.x's values. `make gds` builds the routed, filled and sealed 1.0 layout, `make eco` the
release 1.1 layout on it, `make gds LEVEL=corr_chip_compact` the release 2.1 layout in `build/compact`, and `make
metal-eco` the release 2.2 layout on 2.1's routed database in `build/compact_eco1`, with the VSS ring's TopMetal2
sides moved 1 um toward the core, and `make gds
LEVEL=corr_chip_compact_lp` the release 3.0 layout in `build/compact_lp`, with its supply rings 5 um apart. `make signoff` rebuilds all five from a
clean checkout and signs off each level in turn, 1.0 (`corr_chip`), the ECO (`corr_chip_eco1`), the compact die
(`corr_chip_compact`), its metal-only revision (`corr_chip_compact_eco1`) and the gated compact die
(`corr_chip_compact_lp`, with the power report against 2.2, the slew margin and the runs of the mended defects
among its checks): the sign-off command with the strict antenna deck beside it, then the project's own checks (the floorplan check on the routed design, insertion delay at three
corners with the time-mark match where the level names one, IR drop and current density at 1.25 times peak at the
typical and fast corners, scan shift through both chains, the four-state reset simulation, BIST on the final
netlist, the pad order against release 1.0's table, the time-mark multicycle in every stage and, at the compact
level, the spare cells and version pairs on the routed DEF and the `ID` read on the final netlist, and at the
metal-only level the taken spares and every sink's insertion against 2.1's, and at every level the TopMetal2 space
beside wide lines, the kit's rule TM2.bR read without shielding (`make wide-space`), each with a case that must
fail; `make wide-space` fails at 1.0, 1.1 and 2.1, whose rings keep the 4 um gaps of the Known misses, so
`make signoff` ends with a failure while they stand) and the hand-off views, in `build/handoff`, `build/handoff-eco1`, `build/handoff-compact` and `build/handoff-compact_eco1`.
Each check takes `LEVEL=corr_chip_eco1`, `LEVEL=corr_chip_compact` or `LEVEL=corr_chip_compact_eco1` (a level's
settings say whether it is an ECO, `LEVEL_ECO`), and `make signoff-level LEVEL=...` signs off one level again.
`make eco-prove` proves the 1.0 synthesized netlist with the patch spliced in equal to the patched RTL, `make
eco-paths` reports the worst paths through the new cells, and `make eco-picture` draws the ECO with its new cells
marked. `make version-trial` runs release 2.1's trial metal-only change on the routed compact layout (version bit 0
to its partner), its frozen and routing checks and the `ID` reads, and `make spare-picture` draws the compact layout
with its spare cells and version pairs marked; neither is part of `make signoff`. `make metal-paths` reports the worst
paths through release 2.2's taken spares, and `make metal-picture` draws them; `make ring-picture` draws the ring's
south side at 2.1, 2.2 and 3.0.

`make antenna-strict` runs the kit's KLayout antenna deck, edited in the build folder so that a diode protects a
gate only from the metal level that joins the two, and `make antenna-strict-bad` passes only when that step fails
on a gate with 300 um of Metal1 and Metal2 and no diode, or with a diode that only Metal3 joins. The recorded runs
used `SIGNOFF_ARGS=--record`, which rewrites a level's rows of `runs/signoff.csv`, against which later runs are
compared, and the release runs `SIGNOFF_ARGS=--release`, with `THREADS=8 SIGNOFF_THREADS=12`: the layout stages
keep 8 threads, so that a rebuild repeats the layout. No timing model is handed off, since a packaged chip needs
none. Each sign-off configuration plants three faults in copies of the project (a swapped pad, a broken scan chain,
a stuck memory bit), which the floorplan check, the scan shift and BIST on the netlist must catch, and checks that
the committed pad order (`doc/pad_order.rst`; `doc/pad_order_compact.rst` for the compact die) equals the one built
from its layout.

The tools that the project needs are the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), the OpenROAD flow scripts, OpenROAD, KLayout,
Verilator, Python 3 with numpy and pytest, and the ihp-sg13g2 kit.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the design plan, the interface specification, the design review and the hand-off notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model |
| `tb/` | the top testbench and the generator of its cases |
| `tests/` | unit benches, model tests, cases, the project's own check benches, and the simulation model of the sample buffer's memory used at the 2.2 and 3.0 levels; `tests/lp/` and `tests/power/` the lock-step run, the gate and mend mutants, the runs of the mended defects and the power report of release 3.0 |
| `flow/` | constraints by mode, floorplan, power grid, scan, clock tree, routing and finishing scripts, flow settings; `flow/levels/` the settings of each level; `flow/eco/` the release 1.1 ECO stage, release 2.1's trial, release 2.2's metal-only stage, the routed ECO stage that the first 3.0 layout used (at commit 4d3bc9c; no level runs it now) and the ring step that moved 3.0's VSS ring after routing (`ring_out.tcl`, `ring_db.tcl` and the Makefile's `RING_MOVE` rule, at commit cb3159a; no level runs it now); `flow/place/` the port trees, spare clusters and version pairs |
| `eco/` | release 1.1: the RTL, model, bench and case changes as patches, the patch netlist's RTL and the make rules of the ECO |
| `mask/` | release 2.1: the version-field patch on 1.1's patched sources, and the make rules of its copy, the trial metal-only change and the spare picture |
| `metal/` | release 2.2: the RTL, model, bench and case patches on 2.1's copy, the change list, and the make rules of the copy and the metal-only layout stage |
| `lp/` | release 3.0: the RTL patches on 2.2's copy (clock gating, and the five mends in `mend_*.patch`), the bench patch with the mends' runs, and the make rules of the copy, its design file, its function checks and the gates picture |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of the five levels and of 2.1's trial, the locked limits and the pending list |
| `runs/` | the run table, run records and the layout pictures |
