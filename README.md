# Mullingar-CORR

Mullingar-CORR is the correlator chip of a GBAS reference station. One chip per antenna tracks GPS L1 C/A on 16
channels at 135.036 MHz in IHP SG13G2: eight-lane carrier wipe-off, a carrier-aided code NCO, chip-shape taps at
sub-chip offsets plus a programmable strobe tap, 24-bit accumulators in six SRAM strips with two epoch banks, pair
metrics at every 1 ms epoch, a daisy-chained register ring and a nibble-wide result port. It is one flat level,
`corr_chip`, with nine SRAM macros inside a 52-pad ring, so no hierarchy needs flat timing of its own.

<img src="runs/corr_chip_placed.png" width="360" alt="placed corr_chip">

The picture is the placed design (pad ring, accumulator column on the east, sample buffer south-west, state memory
north-west) from the placement run recorded in `runs/`.

## Targets and measured results

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput | 720.0 channel-samples/us | 720.2 | bench `+test=workload`, commit FIGURES_COMMIT |
| bench, 12 runs against the reference model | all pass | 12 of 12 | sign-off bench check, FIGURES_COMMIT |
| line and branch coverage | 90% | passed | sign-off coverage check, FIGURES_COMMIT |
| mutants (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 14 of 20 | sign-off mutants check, FIGURES_COMMIT |
| cells | about 31,000 (ceiling 62,000) | PLACE_CELLS after placement, 38,860 at synthesis | placement run |
| core_clk setup at slow, placed | WNS within 5% of 7.405 ns | PLACE_WNS | placement run |
| accumulator channels | under 70% full | PLACE_CHANNELS | placement run |
| setup and hold at slow and fast with OCV, routed | met | not run | |
| insertion delay, core_clk pad to flops and SRAMs | 3.5 ns at slow | not run | |
| static IR drop at 1.25 times peak | 2% per rail | not run | |
| current density at 1.25 times peak | 70% of the LEF's DC limits | not run | |
| DRC and LVS | clean | not run | |

## Status

Closed: the interface specification, the reference model, the RTL of every unit at full size, the self-checking
testbench (all twelve runs pass), NUM_TAPS sized at 12 from the first synthesis, constraints for the func, shift and
mbist modes, the floorplan with the pad ring, macros, designed power grid and scan chains, and placement.

Open: clock tree, routing, fill, seal ring and GDS; the whole sign-off in every mode; the IR, current-density and
insertion reports; scan shift and BIST on the final netlist; RTL freeze and the core size at 50% utilization. Every
miss is listed in `signoff/pending`.

## Building and testing

The tests that CI runs:

    make ci

This runs the sign-off command's lock, design, bench, coverage and mutants checks, the model's unit tests, the flow
through placement with its floorplan and scan checks, the equivalence check of the placed netlist against the RTL
and the sign-off command's early checks on the placed layout.

`make` builds the layout through placement. The tools that the project needs are the sign-off command `signoff`,
the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), the
OpenROAD flow scripts, OpenROAD, KLayout, Verilator and Python 3 with numpy and pytest, and the ihp-sg13g2 kit.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the design plan, the interface specification and the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model |
| `tb/` | the top testbench and the generator of its cases |
| `tests/` | unit benches, model tests, cases and fixtures |
| `flow/` | constraints by mode, floorplan, power grid, scan and report scripts, flow settings |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records and the layout picture |
