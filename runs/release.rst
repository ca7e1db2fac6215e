Release 1.0 run
===============

Release 1.0 is commit 2b817c2. From a clean clone of it and an empty build folder,
``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release`` rebuilt the layout (synthesis to the sealed and
filled GDS), ran the sign-off command with the release bars in the func, shift and mbist modes at the slow, typical
and fast corners, ran the strict antenna deck beside it, then the project's checks and ``make handoff``; 40 minutes
in all. The routed DEF is the one of the runs at 221daba and 066fd43 (equal checksum), and every recorded figure came
out equal.

Verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  crossings    13 of 13 items passed
    PASS  slack        63 of 63 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          27 of 27 items passed, 1418 s
    PASS  drc          3 of 3 items passed, 1199 s
            note: not counted: 665 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 248 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_channel_msps=720.2 synth_cells=40117 die_area_um2=6.4313e+06 ... power_mw=59.524 ...
             setup_slack_ns=0.034594 hold_slack_ns=0.11991 ...
    SIGNOFF PASS corr_chip: 32 passed; not applicable: frozen, levels

The goals are the throughput (720.2 of at least 720.0 channel-samples/us) and the locked die area (6,431,296 of at
most 6,431,300 um2). The faults are the three planted in copies of the project: a swapped pad, which the floorplan
check on the routed DEF fails; a broken scan chain, which the scan shift fails (8,164 mismatches in chain 0); and a
stuck bit in ACC3, which BIST on the netlist fails and names. ``rebuilt`` compared the committed pad order
(``doc/pad_order.rst``) with the one written from this run's DEF.

The project's checks in the same run, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - strict antenna deck on the sealed, filled GDS
     - 0 markers in 31 rules (1,120 s); its bad cases fail with 7 markers each
   * - insertion at slow, typical and fast
     - 2.188, 1.358 and 0.880 ns worst; the time-mark register at 2.004, 1.248 and 0.808 ns
   * - grid at 1.25 times the typical corner's 59.52 mW
     - drop 3.09 and 4.09 mV of 24 mV; worst current density 32.8% of its limit
   * - grid at 1.25 times the fast corner's 74.48 mW, 1.32 V
     - drop 3.51 and 4.65 mV of 26.4 mV; worst current density 37.3% of its limit
   * - scan shift on sign-off's final netlist
     - 4,028 and 4,027 shift cycles, 0 mismatches; 8,164 on the broken copy
   * - BIST through JTAG on sign-off's final netlist
     - pass; with a stuck bit, fails and names ACC3
   * - four-state reset simulation
     - 0 unknown output samples

``make handoff`` then wrote the GDS, DEF, netlist, the three corners' SPEF, the LEF abstract, the three modes' SDC,
the pad order and the grid, power and BIST reports to ``build/handoff``. Nothing was open in ``signoff/pending``.

Release 1.1
-----------

Release 1.1 is commit 76d6a0b. From a clean clone of it and an empty build folder,
``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release`` signed off both levels in turn in 79 minutes:
release 1.0 from RTL to the sealed GDS, then the ECO of release 1.1 built on the 1.0 routed database that the run
had just written. The 1.0 routed DEF has the checksum of the 1.0 release run (0ab3ba4e), and the ECO's routed DEF
that of the recorded ECO run at b2b1eb0 (aa96b195), so both layouts were rebuilt unchanged.

Verdict lines::

    SIGNOFF PASS corr_chip: 32 passed; not applicable: frozen, levels
    PASS  frozen       7 of 7 items passed      (corr_chip_eco1, against the 1.0 routed DEF)
    PASS  goals        5 of 5 items passed      cells added 296, moved 0, nets rerouted 482
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1162 s
    PASS  lvs          27 of 27 items passed, 1311 s
    PASS  faults       3 of 3 items passed, 240 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=40104 ... power_mw=59.572 ... setup_slack_ns=0.008036 hold_slack_ns=0.097937 ...
    SIGNOFF PASS corr_chip_eco1: 33 passed; not applicable: levels

The project's checks at the ECO level in the same run, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check on the ECO's routed DEF
     - 0 failed; chains balanced at 4,040 and 4,041 flops
   * - strict antenna deck on the sealed, filled GDS
     - 0 markers in 31 rules (1,100 s); its bad cases fail
   * - insertion at slow, typical and fast
     - 2.546, 1.606 and 1.060 ns worst (the floor register); the time-mark register at 2.008 ns slow
   * - grid at 1.25 times the typical corner's 59.57 mW
     - drop 3.09 and 4.09 mV of 24 mV
   * - grid at 1.25 times the fast corner's 74.54 mW, 1.32 V
     - drop 3.52 and 4.65 mV of 26.4 mV
   * - scan shift on sign-off's final netlist, with the ECO's chain report
     - 4,040 and 4,040 shift cycles, 0 mismatches; 8,190 on the broken copy
   * - BIST through JTAG on sign-off's final netlist
     - pass; with a stuck bit, fails and names ACC3
   * - four-state reset simulation of the patched RTL
     - 0 unknown output samples

The 1.0 level's checks gave the figures of the 1.0 release run above. ``make handoff`` wrote each level's views to
``build/handoff`` and ``build/handoff-eco1``. Nothing was open in ``signoff/pending``.

Release 2.0
-----------

Release 2.0 is commit f9f9160. From a clean clone of it and an empty build folder,
``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` signed off the three levels in turn in 132
minutes: release 1.0 from RTL to the sealed GDS, the ECO of release 1.1 on the 1.0 routed database that the run had
just written, then the compact die of release 2.0 from the patched RTL and its synthesis. The routed DEFs have the
checksums of their earlier runs: 1.0 0ab3ba4e (its release run), the ECO aa96b195 (its recorded run) and the
compact die 56a93f37 (its recorded run on the layout of 9959644), so the settings by level left 1.0 and 1.1 as they
were, and the compact layout was rebuilt unchanged. The compact GDS carries the GatPoly-rich fill.

Verdict lines::

    SIGNOFF PASS corr_chip: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS corr_chip_eco1: 33 passed; not applicable: levels
    PASS  rebuilt      1 of 1 items passed, 0 s      (corr_chip_compact: the compact die's pad table)
    PASS  slack        63 of 63 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 512 s
    PASS  drc          3 of 3 items passed, 1190 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          27 of 27 items passed, 1487 s
    PASS  goals        2 of 2 items passed, 0 s       die 5,410,276 um2 of at most 5,410,300
    PASS  faults       3 of 3 items passed, 411 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_channel_msps=720.2 synth_cells=40104 die_area_um2=5.4103e+06 core_area_um2=2.5802e+06
             cell_area_um2=9.3756e+05 wire_length_um=3.396e+06 power_mw=62.452 ... setup_slack_ns=0.34524
             hold_slack_ns=0.076588 ...
    SIGNOFF PASS corr_chip_compact: 32 passed; not applicable: frozen, levels

The release leaves out the kit's extra DRC rules at this size; the compact GDS passed them in the run
``signoff run signoff/corr_chip_compact.toml --only drc`` at f9f9160 (run record "Release 2.0: the compact die").
The project's checks at the compact level in the same run, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check on the routed DEF
     - 0 failed; utilization 67.4% routed (recorded); chains 4,041 and 4,040 flops
   * - strict antenna deck on the sealed, filled GDS
     - 0 markers in 31 rules (1,242 s); its bad cases fail
   * - insertion at slow, typical and fast
     - 2.194, 1.367 and 0.898 ns worst; the time-mark register at 2.063, 1.295 and 0.851 ns, within 0.055 ns of
       1.1's; with the target moved by 0.2 ns the check fails
   * - grid at 1.25 times the typical corner's 62.45 mW
     - drop 3.68 and 3.57 mV of 24 mV, no element over its current limit
   * - grid at 1.25 times the fast corner's 77.73 mW, 1.32 V
     - drop 4.17 and 4.04 mV of 26.4 mV, no element over its current limit
   * - scan shift on sign-off's final netlist
     - 4,041 and 4,039 shift cycles, 0 mismatches; 7,919 on the broken copy
   * - BIST through JTAG on sign-off's final netlist
     - pass; with a stuck bit, fails and names ACC3
   * - four-state reset simulation of the patched RTL
     - 0 unknown output samples
   * - pad order against release 1.0's table
     - the 52 pads keep their edges, cells and order; the copy with two swapped pads fails
   * - time-mark multicycle in every stage
     - four cycles from 2_floorplan to 6_final; the stage without it fails

The 1.0 and 1.1 levels' checks gave the figures of their earlier runs. ``make handoff`` wrote each level's views to
``build/handoff``, ``build/handoff-eco1`` and ``build/handoff-compact``. Nothing was open in ``signoff/pending``.

Release 2.1
-----------

Release 2.1 is commit f2e87ad. From a clean clone of it and an empty build folder,
``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` signed off the three levels in turn in 80
minutes: release 1.0 from RTL to the sealed GDS, the ECO of release 1.1 on the 1.0 routed database that the run had
just written, then the compact die of release 2.1 from the version-field sources and their synthesis. The routed
DEFs have the checksums of their earlier runs: 1.0 0ab3ba4e and the ECO aa96b195 (their release runs), and the
compact die 9b227f4a (its recorded run on the layout of 32de287), so the settings of release 2.1 left 1.0 and 1.1 as
they were, and the 2.1 layout was rebuilt unchanged.

Verdict lines::

    SIGNOFF PASS corr_chip: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS corr_chip_eco1: 33 passed; not applicable: levels
    PASS  rebuilt      1 of 1 items passed, 0 s      (corr_chip_compact: the compact die's pad table)
    PASS  equiv        6 of 6 items passed, 63 s     against the 2.1 synthesis
    PASS  rtl          7 of 7 items passed, 495 s    against the 2.1 sources
    PASS  slack        63 of 63 items passed, 90 s
    PASS  gatesim      24 of 24 items passed, 235 s
    PASS  drc          3 of 3 items passed, 727 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          27 of 27 items passed, 799 s
    PASS  goals        2 of 2 items passed, 0 s       die 5,410,276 um2 of at most 5,410,300
    PASS  faults       3 of 3 items passed, 151 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_channel_msps=720.2 synth_cells=39704 die_area_um2=5.4103e+06 core_area_um2=2.5802e+06
             cell_area_um2=9.4921e+05 wire_length_um=3.4387e+06 power_mw=62.32 setup_slack_ns=0.39545
             hold_slack_ns=0.13231 ...
    SIGNOFF PASS corr_chip_compact: 32 passed; not applicable: frozen, levels

The release leaves out the kit's extra DRC rules at this size; the same GDS passed them in the recorded run (run
record "Release 2.1: spare cells and the version set in metal"). The project's checks at the compact level in the
same run, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check on the routed DEF
     - 0 failed; 972 spare cells in 54 clusters counted at their places; 8 version pairs abutting; utilization
       67.9% routed (recorded); chains 4,041 and 4,040 flops
   * - strict antenna deck on the sealed, filled GDS
     - 0 markers in 31 rules; its bad cases fail
   * - insertion at slow, typical and fast
     - 2.207, 1.391 and 0.936 ns worst; the time-mark register at 1.978, 1.252 and 0.834 ns, within 0.030 ns of
       1.1's; with the target moved by 0.2 ns the check fails
   * - grid at 1.25 times the typical corner's 62.32 mW
     - drop 3.70 and 3.79 mV of 24 mV, no element over its current limit
   * - grid at 1.25 times the fast corner's 77.60 mW, 1.32 V
     - drop 4.19 and 4.29 mV of 26.4 mV, no element over its current limit
   * - scan shift on sign-off's final netlist
     - 4,041 and 4,039 shift cycles, 0 mismatches; the broken copy fails
   * - BIST through JTAG on sign-off's final netlist
     - pass; with a stuck bit, fails and names ACC3
   * - four-state reset simulation of the 2.1 RTL
     - 0 unknown output samples
   * - pad order against release 1.0's table
     - the 52 pads keep their edges, cells and order; the copy with two swapped pads fails
   * - time-mark multicycle in every stage
     - four cycles from 2_floorplan to 6_final; the stage without it fails
   * - ``ID`` read on sign-off's final netlist
     - 0x4D43020C; the read expecting version 0x03 fails

The 1.0 and 1.1 levels' checks gave the figures of their earlier runs. ``make handoff`` wrote each level's views to
``build/handoff``, ``build/handoff-eco1`` and ``build/handoff-compact``, the last with the spare cells' and version
cells' lists. The trial metal-only change is no part of the release; its record is in the run record of release 2.1.
Nothing was open in ``signoff/pending``.

Release 2.2
-----------

Release 2.2 is commit 90cbe1a. From a clean clone of it and an empty build folder,
``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` signed off the four levels in turn in 145
minutes, 18 of them beside a CI run of the same commit: release 1.0 from RTL to the sealed GDS, the ECO of release
1.1, the compact die of release 2.1, then release 2.2's change list on the 2.1 routed database that the run had just
written (``make metal-eco``). The routed DEFs have the checksums of their earlier runs: 1.0 0ab3ba4e, the ECO
aa96b195, 2.1 9b227f4a (their release runs) and 2.2 a3e10b37 (its recorded run at cc3647e).

Verdict lines::

    SIGNOFF PASS corr_chip: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS corr_chip_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS corr_chip_compact: 32 passed; not applicable: frozen, levels
    PASS  slack        63 of 63 items passed, 108 s     (corr_chip_compact_eco1)
    PASS  equiv        6 of 6 items passed, 127 s      against the 2.2 synthesis
    PASS  frozen       7 of 7 items passed, 214 s      against the 2.1 routed DEF
    PASS  gatesim      24 of 24 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 478 s      26 of 30 and 19 of 20
    PASS  rtl          7 of 7 items passed, 558 s      against the 2.2 sources
    PASS  drc          3 of 3 items passed, 812 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          27 of 27 items passed, 1064 s
    PASS  goals        7 of 7 items passed, 0 s        cells added, moved, removed, resized 0; nets rerouted 9
    PASS  faults       3 of 3 items passed, 172 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_channel_msps=720.2 synth_cells=39703 die_area_um2=5.4103e+06 wire_length_um=3.4394e+06
             power_mw=62.321 setup_slack_ns=0.39547 hold_slack_ns=0.13231 ...
    SIGNOFF PASS corr_chip_compact_eco1: 33 passed; not applicable: levels

The release leaves out the kit's extra DRC rules at this size; the same GDS passed them in the recorded run (run
record "Release 2.2: the floor bit in metal"). The project's checks at the 2.2 level in the same run, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check on the routed DEF
     - 0 failed; 972 spare cells counted at their places, the three taken named; 8 version pairs abutting; chains
       4,041 and 4,040 flops; a list naming a taken spare by the wrong type fails
   * - strict antenna deck on the sealed, filled GDS
     - 0 markers in 31 rules (749 s); its bad cases fail
   * - insertion at slow, typical and fast
     - 2.207, 1.391 and 0.936 ns worst; the time-mark register at 1.978, 1.252 and 0.834 ns; with the target moved by
       0.2 ns the check fails
   * - every sink against 2.1
     - largest change +12.5 / +7.4 / +4.1 ps, 106 / 106 / 0 sinks over 5 ps; a start 6 ps off is listed
   * - grid at 1.25 times the typical and the fast corner's power
     - drop 3.70 / 3.79 mV of 24 mV and 4.19 / 4.29 mV of 26.4 mV, no element over its current limit
   * - scan shift on sign-off's final netlist
     - 4,041 and 4,039 shift cycles, 0 mismatches; the broken copy fails
   * - BIST through JTAG on sign-off's final netlist
     - pass; with a stuck bit, fails and names ACC3
   * - four-state reset simulation of the 2.2 RTL
     - 0 unknown output samples
   * - pad order against release 1.0's table
     - the 52 pads keep their edges, cells and order; the copy with two swapped pads fails
   * - time-mark multicycle in every stage
     - four cycles from 2_floorplan to 6_final and on the ECO's own two databases; the stage without it fails
   * - ``ID`` read on sign-off's final netlist
     - 0x4D43030C; the read expecting version 0x02 fails

At the 2.1 level the ``ID`` read gave 0x4D43020C and the read expecting 0x03 failed, so the 2.2 netlist and 2.1's
differ in the version as they must. ``make handoff`` wrote each level's views, the last to
``build/handoff-compact_eco1`` with the spare cells' list and the list of the taken ones. Nothing was open in
``signoff/pending``.

Release 3.0
-----------

Release 3.0 is commit 4d3bc9c. Its evidence is two runs, each from a clean clone and an empty build folder.

The five-level run, at 4ea522a. ``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` signed off
the five levels in turn in 153 minutes: release 1.0 from RTL to the sealed GDS, the ECO of release 1.1, the compact
die of release 2.1, release 2.2's change list on the 2.1 routed database that the run had just written, then the 3.0
copy of the sources (``make lp-src``) and its own layout. The routed DEFs have the checksums of their earlier runs:
1.0 0ab3ba4e, the ECO aa96b195, 2.1 9b227f4a, 2.2 a3e10b37, and 3.0 1da7a0a6, the layout whose figures were
recorded at 4d235e4. Verdict lines::

    SIGNOFF PASS corr_chip: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS corr_chip_eco1: 32 passed; not applicable: lock, levels
    SIGNOFF PASS corr_chip_compact: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS corr_chip_compact_eco1: 32 passed; not applicable: lock, levels
    SIGNOFF PASS corr_chip_compact_lp: 31 passed; not applicable: lock, frozen, levels

Every project check of the first four levels passed. At 3.0 every project check passed but the power report, which
stopped on the routed ECO's delay cell (``eco_delay_121013``), an instance that none of its rules placed in a unit;
the run ended with exit status 2. Commit 4d3bc9c adds the rule (the ECO's delay cells count with the hold buffers)
and changes nothing else; the power report is run at the 3.0 level alone. On that run's tables it then passes: 2.2
62.32 mW and 3.0 47.12 mW, each equal to sign-off's figure.

The lock check read "not applicable" at every level, since the clones stood where the lock's source is not found.
The lock check alone (``--only lock``) in the working checkout of 4d3bc9c passed at all five levels (3 of 3 items
each).

The 3.0 level again, at 4d3bc9c: from a clean clone, ``make lp-src`` and ``make signoff-level
LEVEL=corr_chip_compact_lp THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release``, with the result below. The
1.0 to 2.2 levels were not run again at 4d3bc9c; the commit touches only the power report, which they do not run.

Verdict lines of that run::

    PASS  mutants      2 of 2 items passed, 629 s
    PASS  drc          3 of 3 items passed, 1016 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          27 of 27 items passed, 1240 s
    PASS  faults       3 of 3 items passed, 168 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_channel_msps=720.2 synth_cells=39820 die_area_um2=5.4103e+06 wire_length_um=3.5819e+06
             power_mw=47.117 setup_slack_ns=0.013952 hold_slack_ns=0.002868 ...
    SIGNOFF PASS corr_chip_compact_lp: 31 passed; not applicable: lock, frozen, levels

It took 39 minutes and wrote the same routed DEF, 1da7a0a6. Three project checks failed there because they read
the 2.2 level's results, which a clone holding one level lacks: the power report and its failing case (2.2's power
table) and the slew margin's failing case (the 26 pins of 2.1's routed wires, read on 2.2's layout). With the 2.2
level's sign-off folder and routed layout (DEF a3e10b37) copied in from the five-level run, those three passed in
the same clone: 2.2 62.32 mW and 3.0 47.12 mW, each equal to sign-off's figure; the failing cases each failed for
their own reason. The other project checks at 3.0, all passing in that run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check on the routed DEF
     - 0 failed; 55 spare clusters whole and in place, each with its clock gate on the core clock, tied beside its
       partner; 8 version pairs 1.92 um apart; chains of 4,047 and 4,046 flops; routed utilization 68.6% (not judged)
   * - strict antenna deck on the sealed, filled GDS
     - 0 markers in 31 rules (993 s); its bad cases fail
   * - insertion at slow, typical and fast
     - 2.464, 1.532 and 1.001 ns worst; the time-mark register at 2.012, 1.284 and 0.866 ns (+0.004, +0.034,
       +0.057 from 1.1's); with the target moved by 0.2 ns the check fails
   * - grid at 1.25 times the typical and the fast corner's power
     - drop 2.63 / 2.66 mV of 24 mV and 2.97 / 3.01 mV of 26.4 mV, current density at most 24.7% of the limit
   * - slew margin on sign-off's slow extraction
     - 0 pins above 2.0 ns
   * - scan shift on sign-off's final netlist
     - 4,047 and 4,045 shift cycles, 0 mismatches; the broken copy fails
   * - BIST through JTAG on sign-off's final netlist
     - pass; with a stuck bit, fails and names ACC3
   * - four-state reset simulation of the 3.0 RTL
     - 0 unknown output samples
   * - pad order against release 1.0's table
     - the 52 pads keep their edges, cells and order; the copy with two swapped pads fails
   * - time-mark multicycle in every stage
     - four cycles from 2_floorplan to 6_final, the routed ECO's database among them; the stage without it fails
   * - ``ID`` read on sign-off's final netlist
     - 0x4D43030C; the read expecting version 0x02 fails
   * - routed ECO's failing lists
     - a pattern matching no register and pins on two nets each stop the stage

The kit's extra DRC rules, left out by the release bars at this size, passed on the five-level run's 3.0 GDS
(``signoff run signoff/corr_chip_compact_lp.toml --only drc`` in that clone, 3 of 3 items, 2,187 s). ``make
handoff`` wrote the 3.0 views to ``build/handoff-compact_lp``. Nothing was open in ``signoff/pending``.


Release 3.0, repaired
---------------------

Release 3.0 is now commit 1177056, which mends five defects of the first 3.0 (commit 4d3bc9c) and of every release
before it, holds the shift outputs to the tester's strobe and lays the level out once more (run record "Release 3.0
mended: five RTL defects and the shift output window"). Its evidence is one run of the 3.0 level from a clean clone.

From a clean clone of 1177056 beside the lock's source, with the 2.2 level's sign-off folder and build folder copied
in from the working checkout (the power report and the slew margin's failing case read them; the working
checkout's 2.2 sign-off run of the same day gave SIGNOFF PASS with 33 checks passed on routed DEF a3e10b37), ``make
lp-src`` and
``make signoff-level LEVEL=corr_chip_compact_lp THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release`` rebuilt the
level from synthesis to the sealed GDS (routed DEF 87f702df, the recorded run's), signed it off and ran every
project check and the hand-off, and ended with exit status 0 in 51 minutes. Verdict lines::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 574 s
    PASS  drc          3 of 3 items passed, 1071 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          27 of 27 items passed, 1368 s
    PASS  faults       3 of 3 items passed, 250 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=47.47 setup_slack_ns=0.43244 hold_slack_ns=0.11712 ...
    SIGNOFF PASS corr_chip_compact_lp: 32 passed; not applicable: frozen, levels

The release bars leave the kit's extra DRC rules out at this size. ``signoff run signoff/corr_chip_compact_lp.toml
--only drc`` on the GDS that the working checkout built at 1177056 (the same routed DEF, with the shaped Metal2 fill)
ran them and passed (3 of 3 items, 2,643 s).

Sign-off's equivalence check notes that 116 of its 31,230 compare points rest on 20,000 random cycles rather than a
proof. The project's checks in that run, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - mended defects, with and without the mends
     - 5 of 5 pass; 5 of 5 fail without the mends, each with its own symptom
   * - hand mutants of the gain mend
     - 3 of 3 caught by ``aid_gain_write``
   * - insertion and time mark, three corners
     - worst 2.306 ns at slow; mark 1.996 / 1.261 / 0.835 ns (-0.012 / +0.011 / +0.026 from 1.1's); the case 0.2 ns
       off fails
   * - grid at 1.25 times 47.47 mW, typical and fast
     - 2.62 / 2.57 mV and 2.96 / 2.90 mV
   * - strict antenna deck
     - 0 markers in 31 rules (1,113 s); its failing cases fail
   * - slew margin; power report
     - 0 pins above 2.0 ns; 2.2 62.32 mW and 3.0 47.47 mW, each equal to sign-off's figure
   * - scan shift, BIST, four-state reset, ``ID``, pad order, time-mark multicycle, floorplan on the routed DEF
     - pass, each with its failing case where it has one; ``ID`` 0x4D43030C; routed utilization 73.0% (not judged)

A five-level run of ``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` from a clean clone of
4036901 gave SIGNOFF PASS for ``corr_chip`` (32 passed) and ``corr_chip_eco1`` (33 passed), with the lock check run,
and was stopped during 2.1's sign-off, when the DRC of that commit's 3.0 fill (tiles 0.30 um from the wires) had
failed the kit's filler spacing. 1.0 to 2.2 were not run at 1177056, whose changes to shared files (the shift
constraints' variable, the fill script's shaped layers, the check and mutant scripts) keep those levels' values.


Release 3.0 at 534d870
----------------------

Release 3.0 is now commit 534d870: 1177056 with the history guard of ``tree_words_clocked`` and the bench run
``reset_pulse`` (run record "Release 3.0 mended", section Assertion history across rst_n). The netlist and layout
are 1177056's. From a clean clone of 534d870 beside the lock's source, with an empty build folder and an empty
HOME, ``make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` ran all five levels in 191 minutes,
partly beside two short runs in the working checkout. Verdict lines::

    SIGNOFF PASS corr_chip: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS corr_chip_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS corr_chip_compact: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS corr_chip_compact_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS corr_chip_compact_lp: 32 passed; not applicable: frozen, levels

The log holds no failed project check and no make error. Routed DEFs: 1.0 0ab3ba4e, 2.1 9b227f4a, 3.0 87f702df, each
its earlier runs'. The kit's extra DRC rules, which the release bars leave out at this size, passed on the 3.0 GDS
of 1177056 (2,643 s). That GDS, rebuilt from a clone of 1177056, and this run's 3.0 GDS compare equal in KLayout's
layout comparison (431 cells each; the same comparison against 2.2's GDS reports a difference), so the extra rules
were not run again.


Release 3.0 at 93661e9
----------------------

Release 3.0 is now commit 93661e9: 534d870 with the history guards of ``tree_words_clocked`` and
``mark_sample_phase`` read from registers that ``rst_n`` clears at once, and the bench run ``reset_between_edges``
(run record "Release 3.0 mended", section rst_n between two core_clk edges). The netlist and layout are 534d870's.
From a clean clone of 93661e9 beside the lock's source, with an empty build folder and an empty HOME, ``make signoff
THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` ran all five levels in 181 minutes. Verdict lines::

    SIGNOFF PASS corr_chip: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS corr_chip_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS corr_chip_compact: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS corr_chip_compact_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS corr_chip_compact_lp: 32 passed; not applicable: frozen, levels

The run ended with status 0, and its log holds no failed project check and no make error; the FAIL lines in it are
the failing cases' expected verdicts. The level's checks include ``lp-defects`` (seven runs pass) and
``lp-defects-before`` (each fails without the mends, ``reset_between_edges`` in ``mark_sample_phase``). 3.0's
synthesized netlist is 16d23b87 again. Routed DEFs: 1.0 0ab3ba4e, 2.1 9b227f4a, 3.0 87f702df, each its earlier
runs'. The kit's extra DRC rules, which the release bars leave out at this size, passed on the 3.0 GDS of 1177056
(2,643 s); that GDS and this run's 3.0 GDS compare equal in KLayout's layout comparison (431 cells each; the same
comparison against 2.2's GDS reports a difference), so the extra rules were not run again.

Release run at 423d573: release 2.2 with the ring moved
------------------------------------------------------

Release 2.2 is now commit 423d573: its metal-only change also moves the VSS ring's TopMetal2 sides 1 um toward the
core (run record "Release 2.2: the floor bit in metal", section Supply ring space), and every level runs the
TopMetal2 wide-line space step (``make wide-space``) among its checks. From a clean clone of 423d573 beside the lock's
source, with an empty build folder and an empty HOME, ``make signoff THREADS=8 SIGNOFF_THREADS=10
SIGNOFF_ARGS=--release METAL_SIGNOFF_ARGS=--record`` ran all five levels in 185 minutes (11,126 s), 2.2 as its
recorded run, without the release bars and with the kit's extra DRC rules. Verdict lines::

    SIGNOFF PASS corr_chip: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS corr_chip_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS corr_chip_compact: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS corr_chip_compact_eco1: 32 passed; not applicable: levels, record
    SIGNOFF PASS corr_chip_compact_lp: 32 passed; not applicable: frozen, levels

2.2's recorded run (excerpt)::

    PASS  frozen       7 of 7 items passed, 241 s
    PASS  lvs          27 of 27 items passed, 971 s
    PASS  drc          3 of 3 items passed, 2086 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... wire_length_um=3.4394e+06 power_mw=62.321 period_ns=7.405 setup_slack_ns=0.39547 hold_slack_ns=0.13231 ...

It wrote the level's rows of ``runs/signoff.csv`` with the values that they held, so the file did not change; its
goals measured 10 rerouted nets (at most 10). The run ended with make's status 2: the project's ``wide-space`` step
failed at 1.0, 1.1, 2.1 and 3.0, as it must while their rings keep the two 4 um gaps (README, Known misses)::

    wide-space: 2 gaps
    FAIL: 2 TopMetal2 gaps under 5 um beside a wide line

and passed at 2.2::

    wide-space: 0 gaps

The log holds no other failed project check and no other make error; ``wide-space-bad`` passed at every level, and
the other FAIL lines are the failing cases' expected verdicts. Routed DEFs: 1.0 0ab3ba4e, 1.1 aa96b195, 2.1 9b227f4a
and 3.0 87f702df, each its earlier runs'; 2.2 f4784133, new with the ring's move. In the same build folder, ``make
signoff-level LEVEL=corr_chip_compact_eco1 THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release`` then signed 2.2
off with the release bars::

    PASS  frozen       7 of 7 items passed, 196 s
    PASS  drc          3 of 3 items passed, 842 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS corr_chip_compact_eco1: 33 passed; not applicable: levels

That step took 28 minutes (1,677 s) and ended with status 0: every project check of the level passed again,
``wide-space`` with 0 gaps among them, and the hand-off views were written.

Release 3.0 at 21fc5c0: the supply rings 5 um apart
---------------------------------------------------

Release 3.0's layout (routed DEF 87f702df, from 93661e9 to 5451117) kept 2.1's core ring, whose VDD and VSS rings
stand 4 um apart; ``make wide-space LEVEL=corr_chip_compact_lp`` on its GDS, run again at the start of this work::

    gap 4.000 um over 1634.08 um at (346.000, 1983.380) to (1980.080, 1987.380), centre (1163.04, 1985.38)
    wide-space: 2 gaps
    FAIL: 2 TopMetal2 gaps under 5 um beside a wide line

The runs below were made in the working checkout, with ``THREADS=8`` for the layout and ``SIGNOFF_THREADS=10``. The
3.0 checks that compare with 2.2 (the power report and its failing case, the slew margin's failing case) read 2.2's
sign-off folder, which a run of the sign-off command on 2.2's layout (routed DEF f4784133) with the release bars
wrote first; that run's only failed check was ``rebuilt``, since the project's checks, which write the pad order
that it compares, were not run beside it.

**The ring step after routing (cb3159a).** The first mend applied 2.2's move to 3.0's routed database: the router's
database as DEF, ``scripts/ring_space.py`` (VSS's TopMetal2 sides 1 um toward the core, 52 TopVia2 arrays, 4 pad
straps and 2 port shapes) and the DEF read back with the database's 3,161 dont_touch marks. The level, laid out again
from synthesis (netlist 16d23b87 as before), gave a routed DEF that differed from 87f702df only in those 60 lines,
and ``make wide-space`` found 0 gaps. The sign-off command's routing check failed::

    FAIL  routing      5 of 6 items passed, 496 s
            fail rules/Metal_Spacing/TopMetal1: 1 in .../routing/violations.txt: VSS and _10201_ at 838.430 360.550 um

The VSS pad strap at x 838 to 858 um, lengthened to the moved side's edge at 359.88 um, came 1.34 um below the
bottom end of ``_10201_``'s TopMetal1 wire at x 838.04 um (end at 361.22 um), under TopMetal1's 1.64 um. The router
had placed that wire against the strap as it was. The run was stopped before its DRC ended.

**The rings drawn 5 um apart (45df033).** The level's floorplan now draws the ring with 5 um between the rings
(``RING_SPACING = 5.0``; the power grid script keeps 4 um by default), so the VDD ring lies 1 um further out and the
router sees it. Laid out anew from the floorplan in 3.5 minutes (routed DEF 22a4012e), with a placement and routing
that differ from 87f702df's throughout (108,744 components against 108,984). ``make signoff-level
LEVEL=corr_chip_compact_lp``::

    PASS  routing      6 of 6 items passed, 425 s
    PASS  lvs          27 of 27 items passed, 960 s
    PASS  drc          3 of 3 items passed, 2230 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS corr_chip_compact_lp: 32 passed; not applicable: frozen, levels

One project check failed, the time-mark register's insertion, which the new tree put early::

    time mark register  1.881 ns at u_core.u_mark.mark_sample_q$_DFFE_PN0P_/CLK
    FAIL: time mark register at 1.881 ns, -0.127 ns from 2.008 ns, outside 0.100 ns

(1.172 ns at typical, -0.078 ns; 0.767 ns at fast, -0.042 ns.)

**One buf_2 ahead of the time-mark register (21fc5c0).** ``MARK_CLOCK_CELLS = sg13g2_buf_2``, as at 2.1. Laid out
anew (routed DEF 5fc467dd; the router's extraction: slow WNS +0.501 ns, hold +0.315 ns, fast hold +0.116 ns). ``make
signoff-level LEVEL=corr_chip_compact_lp THREADS=8 SIGNOFF_THREADS=10`` took 61 minutes and ended with status 0::

    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          27 of 27 items passed, 1209 s
    PASS  drc          3 of 3 items passed, 2518 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 247 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=1.0836e+06 wire_length_um=3.7411e+06 power_mw=47.49 period_ns=7.405 setup_slack_ns=0.3559 hold_slack_ns=0.12838 ...
    SIGNOFF PASS corr_chip_compact_lp: 32 passed; not applicable: frozen, levels

The DRC ran the kit's main and extra rules. Every project check of the level passed; the log's FAIL lines are the
failing cases' expected verdicts. Excerpts::

    time mark register  2.021 ns at u_core.u_mark.mark_sample_q$_DFFE_PN0P_/CLK
    time mark register within 0.100 ns of 2.008 ns: +0.013 ns
    PASS: insertion at most 2.294 ns against a cap of 3.5 ns
    VDD static drop 2.77 mV of 24.0 mV at FILLER_152_1669 (1161.4, 941.2): ok
    VSS static drop 2.77 mV of 24.0 mV at FILLER_151_1427 (1045.4, 937.4): ok
    PASS: 0 pins above 2.0 ns of slew at the slow corner
    wide-space: 0 gaps
    antenna, strict reading: 0 markers in 31 rules on corr_chip

The time-mark register is at 1.256 ns at typical (+0.006 ns) and 0.821 ns at fast (+0.012 ns). Drop at the fast
corner is 3.13 mV (VDD) and 3.12 mV (VSS); the worst current density is 36.3% of the limit at typical and 41.0% at
fast, on Metal1 rails, and the worst pad connection 27.0% and 30.5%. Placement utilization is 69.7% (``make
check-floorplan``). Read with KLayout on the sealed GDS, Metal2 with its fill covers 41.03% of the die and 32.2% of
the thinnest 800 um window (windows stepped by 200 um). The worst setup path is ``u_core.u_carrier_nco.phase[28]`` to
``u_core.u_carrier_nco.g_lane[2].top_q[4]`` (+0.356 ns, func, slow), the worst hold path ends at the sample
buffer's upper memory (+0.128 ns, fast), the shift outputs have +1.550 ns at the 30 ns output delay (``res_data[0]``,
slow), removal from ``trst_n`` into the TAP's reset synchronizer in shift mode at fast has +0.355 ns, and the gates'
enables at least +1.416 ns (``make gate-paths``, the dump's flags gate). Workload power is 47.49 mW (2.2: 62.32 mW;
``make power-report``).

In the same checkout, ``signoff run signoff/corr_chip_compact_lp.toml -j 10 --release --out
build/signoff-release/corr_chip_compact_lp`` signed the same layout off with the release bars, which leave the kit's
extra DRC rules out at this size::

    PASS  drc          3 of 3 items passed, 1325 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          27 of 27 items passed, 1414 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS corr_chip_compact_lp: 32 passed; not applicable: frozen, levels

Then ``signoff run signoff/corr_chip_compact_lp.toml -j 10 --record --out build/signoff-record/corr_chip_compact_lp``
ran as the level's recorded run, with the extra DRC rules::

    PASS  lvs          27 of 27 items passed, 1433 s
    PASS  drc          3 of 3 items passed, 2827 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS corr_chip_compact_lp: 31 passed; not applicable: frozen, levels, record

It rewrote the level's rows of ``runs/signoff.csv``, which 6b2df0b's recorded run of the earlier layout had written:
cell area 1.08264e+06 to 1.08357e+06 um2, hold slack 0.117 to 0.128 ns, power 47.47 to 47.49 mW, setup slack 0.432 to
0.356 ns and wire 3.7448e+06 to 3.7411e+06 um; the other figures are unchanged.
