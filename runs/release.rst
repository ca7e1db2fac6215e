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
