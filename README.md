# Mullingar-CORR

Mullingar-CORR is the correlator chip of a GBAS reference station. One chip per antenna tracks GPS L1 C/A on 16
channels at 135.036 MHz in IHP SG13G2: eight-lane carrier wipe-off, a carrier-aided code NCO, twelve chip-shape
taps at sub-chip offsets plus a programmable strobe tap, 24-bit accumulators in six SRAM strips with two epoch
banks, pair metrics at every 1 ms epoch, a daisy-chained register ring and a nibble-wide result port. It is one
flat level, `corr_chip`, with nine SRAM macros inside a 52-pad ring, so no hierarchy needs flat timing of its own.
It is **not signed off**: the open items are listed below and in `signoff/pending`.

<img src="runs/corr_chip_routed.png" width="360" alt="routed corr_chip">

The picture is the routed design (pad ring, accumulator column on the east, sample buffer south-west, state memory
north-west) from the routing run recorded in `runs/`.

## Targets and measured results

Figures come from commit e085a80 unless a row says otherwise: the sign-off command's timing, clock, constraint and
electrical checks on the routed layout of that commit, and its function checks. The first whole sign-off run, on
the routed layout of the RTL at f933a90 before fill, is excerpted in `runs/signoff_trial.rst`; the run table is
`runs/runs.csv`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput | 720.0 channel-samples/us | 720.2 | bench `+test=workload` |
| bench, 12 runs against the reference model | all pass | 12 of 12, on RTL and gate netlists | sign-off bench and gatesim |
| line and branch coverage | 90% | passed | sign-off coverage |
| mutants, all and control | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | sign-off mutants |
| cells | about 31,000 (ceiling 62,000) | 39,616 synthesized at 12 taps | sign-off size |
| setup with 5% OCV, routed, every mode and corner | WNS 0 | +0.345 ns, all modes and corners | sign-off slack |
| hold, routed, every mode and corner | 0 | +0.035 ns, all modes and corners | sign-off slack |
| reset release (recovery and removal) | 0 | met (within the slack check) | sign-off slack |
| insertion, core_clk pad to flops and SRAM clocks | 3.5 ns at slow (target 3.0) | 2.14 ns worst, SRAMs 2.00 to 2.09 ns | `make insertion` |
| static IR drop at the workload's power | 1.6% (2% at 1.25 times peak) | 0.22% (2.64 mV) at 60.8 mW | sign-off power and ir |
| current density at 1.25 times peak | 70% of the LEF's DC limits | not judged: the report stops at a pad-strap via (pending) | `make grid-report` |
| accumulator channels at placement | under 70% full | 46% to 52% | placement run |
| utilization at RTL freeze | 50% | 50.0% at placement on a 1,816 um core (52.8% routed) | floorplan check |
| LVS | clean | clean, first run (f933a90 layout) | sign-off lvs |
| DRC with density | clean | partial: density, front-end, wells and extra rules 0 markers, back-end Pad.fR only (not counted); main deck unfinished (pending) | sign-off drc |

## Status

Closed: the interface specification and the design plan, the review table, the reference model, the RTL of every
unit at full size (NUM_TAPS 12, sized from the first synthesis), the self-checking testbench (12 runs), constraints
for the func, shift and mbist modes, the floorplan with the pad ring, macros, designed power grid and scan chains,
placement, clock tree, routing, fill, seal ring and GDS through `make`, and a whole sign-off run.

Open, each listed in `signoff/pending`: the whole sign-off run on the final, sealed and filled GDS (its DRC had
not finished) and its record in `runs/signoff.csv`; the current-density report at 1.25 times
peak, whose script stops at a pad-strap via on the final layout; scan shift and BIST on sign-off's final netlist (both ran on the flow's netlists). The grid has
not yet been re-sized from the IR and current maps. RTL freeze is declared: the RTL last changed at f933a90, for
timing, and the core is 1,816 um square (cells 850,700 um2 and macros 802,100 um2 at 50%), giving a 2,536 um die.

Known weaknesses: mutants that no test at the ports can catch survive (a 2^26-cycle counter bit, scan-only
logic with scan_en held low, a BIST port-A command echo that fault-free memory models cannot show, an earlier
record start at 12 taps, and a block-issue end that shows only when blocks arrive faster than the ADC allows). The
reset crossings are listed in the sign-off configuration on their reason, because a reset scheme failed on the
synchronizers' test bypass. The floorplan check reads placed DEFs only.

## Building and testing

The tests that CI runs:

    make ci

This runs the sign-off command's lock, design, bench, coverage and mutants checks, the model's unit tests, the flow
through placement with its floorplan and scan checks, the equivalence check of the placed netlist against the RTL
and the sign-off command's early checks on the placed layout. `make gds` builds the routed, filled and sealed
layout, and `make signoff` rebuilds everything from a clean checkout and runs the sign-off command and the
project's own checks (insertion delay, IR drop and current density at 1.25 times peak, scan shift through both
chains, the four-state reset simulation and BIST on the final netlist).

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
