# Mullingar-CORR

Mullingar-CORR is the correlator chip of a GBAS reference station. One chip per antenna tracks GPS L1 C/A on 16
channels at 135.036 MHz in IHP SG13G2: eight-lane carrier wipe-off, a carrier-aided code NCO, twelve chip-shape
taps at sub-chip offsets plus a programmable strobe tap, 24-bit accumulators in six SRAM strips with two epoch
banks, pair metrics at every 1 ms epoch, a daisy-chained register ring and a nibble-wide result port. It is one
flat level, `corr_chip`, with nine SRAM macros inside a 52-pad ring, so no hierarchy needs flat timing of its own.
It is signed off and released as 1.0 (commit 2b817c2): `make signoff` from a clean checkout with the release bars
ended in SIGNOFF PASS (32 checks passed, 2 not applicable), as did the runs at 221daba, where `--record` wrote the
figures, and 066fd43. The project's own checks passed in each run, and `signoff/pending` is empty. The hand-off
notes are in `doc/handoff.rst`.

<img src="runs/corr_chip_routed.png" width="360" alt="routed corr_chip">

The picture is the routed design (pad ring, accumulator column on the east, sample buffer south-west, state memory
north-west) of the layout of 221daba.

## Targets and measured results

Figures come from the whole run of `make signoff` at commit 221daba, recorded in `runs/signoff.csv` and excerpted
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

The power, and the IR drop and current density that follow from it, are estimates: sign-off computes them at the
typical corner (typ_1p20V_25C) from the workload run's activity without cell delays, so glitch power is left out.

## Status

Closed: the interface specification and the design plan, the review table, the reference model, the RTL of every
unit at full size (NUM_TAPS 12, sized from the first synthesis), the self-checking testbench (12 runs, one of them
with a test-mode phase), constraints for the func, shift and mbist modes, the floorplan with the pad ring, macros,
designed power grid and scan chains, placement, clock tree, routing, fill, seal ring and GDS through `make`; the grid
sized from the IR and current maps, with a record of before and after (`runs/power_grid.rst`); the whole sign-off
run on the final layout and its record, with the worst paths of each mode (`runs/signoff.rst`); the reset crossings,
which the sign-off command now verifies as reset crossings in func and mbist; the output pads, which meet their
Liberty limits at the constraints' board loads and need no listing; the project's checks of insertion, drop and
current density at 1.25 times peak, scan shift, the four-state reset simulation, BIST on sign-off's final netlist
and the antenna rules read strictly, all run by `make signoff`. RTL freeze is declared at the outline: the core is
1,816 um square (50% at placement), giving a 2,536 um die. The RTL last changed at 7529f87, after freeze, to build
the reset synchronizers' test bypass from a kit mux so that the crossing check can verify the resets; the function
is unchanged.

Signed off: clean `make signoff` runs at 221daba (with `--record`) and 066fd43, and the release run at 2b817c2 with
the release bars, ended in SIGNOFF PASS with every project check passing. Nothing is open in `signoff/pending`; what remains is listed as known weaknesses below.

Known weaknesses:

- Five mutants survive: the BIST command echo on SBUF1, bit 26 of the mark's cycle count, the `scan_en` pad and a
  clock gate's test enable stuck at 0 (both show only while `scan_en` is 1, which the RTL and the netlist answer
  differently), and an inverted record start at 12 taps. `doc/design_review.rst` gives the argument for each. The
  sign-off bench holds at most 12 runs and may not force a signal inside the design, so the BIST run with a fault on
  a memory's output that would catch the command echo cannot be one of its runs.
- The setup margin is thin: +0.035 ns on `rst_n` into the TAP's reset synchronizer, a long buffered net within a
  7.405 ns bound. `runs/signoff.rst` says what would widen it.
- The routed hold repair runs one round, since a second round stopped the layout tool with an internal error on an
  earlier layout (`tools/README.rst` gives the message).
- The multicycle path of the time mark rests on the RTL and bench assertions named beside it in the constraints, not
  on a formal proof.
- The unit benches in `tests/unit` are not run by `make` or CI.

## Release 1.0

Release 1.0 is commit 2b817c2. From a clean clone of it and an empty build folder, `make signoff THREADS=8
SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release` rebuilt the layout, ran the sign-off command with the release bars, the
project's checks and the hand-off in 40 minutes, and ended in SIGNOFF PASS: 32 checks passed (frozen and levels
not applicable), the locked die-area goal met, the three planted faults caught, the committed pad order equal to the
one built, and every recorded figure equal (`runs/release.rst`). Closed at this release: everything listed under
Status above, and the hand-off notes with their views. Open: nothing in `signoff/pending`; the known weaknesses
listed above.

## Building and testing

The tests that CI runs:

    make ci

This runs the sign-off command's lock, design, bench, coverage and mutants checks, the model's unit tests, the flow
through placement with its floorplan and scan checks, the equivalence check of the placed netlist against the RTL
and the sign-off command's early checks on the placed layout. `make gds` builds the routed, filled and sealed
layout, and `make signoff` rebuilds everything from a clean checkout and runs the sign-off command and the
project's own checks (the floorplan check on the routed design, insertion delay, IR drop and current density at
1.25 times peak, scan shift through both chains, the four-state reset simulation and BIST on the final netlist,
and the antenna rules read strictly on the sealed GDS). `make antenna-strict` runs the kit's KLayout antenna deck,
edited in the build folder so that a diode protects a gate only from the metal level that joins the two. In the run
at 221daba it found 0 markers in 19 minutes on one core, which `make signoff` spends beside the sign-off command.
`make antenna-strict-bad` passes only when the step fails on a gate with 300 um of Metal1 and Metal2 and no diode,
or with a diode that only Metal3 joins. The recorded run used
`make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`: the layout stages keep 8 threads, so that a
rebuild repeats the layout, and `--record` rewrites `runs/signoff.csv`, against which later runs are compared.
`make signoff` ends with `make handoff`, which collects the hand-off views in `build/handoff`: GDS, DEF, netlist,
the sign-off extraction of each corner, a LEF abstract, an SDC of each mode, the pad order, and the grid and BIST
netlist reports. No timing model is handed off, since a packaged chip needs none. The hand-off notes
(`doc/handoff.rst`) list each view with its target and give the pad order, the supply grid as built, the drop and
current density at 1.25 times peak at the typical and the fast corner (`make grid-report grid-report-fast`), BIST,
scan and the clock insertion at each corner (`make insertion insertion-corners`). The sign-off configuration plants
three faults in copies of the project (a swapped pad, a broken scan chain, a stuck memory bit), which the floorplan
check, the scan shift and BIST on the netlist must catch, and checks that the committed pad order
(`doc/pad_order.rst`) equals the one just built.

The tools that the project needs are the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), the OpenROAD flow scripts, OpenROAD, KLayout,
Verilator, Python 3 with numpy and pytest, and the ihp-sg13g2 kit.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the design plan, the interface specification and the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model |
| `tb/` | the top testbench and the generator of its cases |
| `tests/` | unit benches, model tests, cases and the project's own check benches |
| `flow/` | constraints by mode, floorplan, power grid, scan, clock tree, routing and finishing scripts, flow settings |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records and the layout pictures |
