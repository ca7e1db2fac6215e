Release 1.1 ECO: the prompt floor on the routed 1.0 layout
==========================================================

``make eco`` took the routed 1.0 database that ``make`` had just rebuilt (routed DEF checksum 0ab3ba4e, as in the
1.0 release run) and added the prompt floor in about three minutes: the patch netlist, new tree leaves, the chain
splices, placement with every 1.0 cell locked, incremental route, final report, stream, seal ring and fill. Then
``make signoff-level LEVEL=corr_chip_eco1 SIGNOFF_ARGS=--record`` at commit b2b1eb0 ran the sign-off command whole
on the ECO layout, the strict antenna deck beside it, the project's checks and the hand-off, 63 minutes in all, of
which the DRC took 54. Its figures are the ``corr_chip_eco1`` rows of ``runs/signoff.csv``.

That run ended in SIGNOFF FAIL on one check, the planted faults. Two of the three fault commands failed before any
fault was planted: the project had grown past 3 GB, so sign-off's copies left out the ECO's netlist, and scan shift
and BIST stopped with "no netlist". The faults now name the netlist they need (``needs``), and
``signoff run signoff/corr_chip_eco1.toml --only faults`` then passed all three (swapped pad, broken scan chain,
stuck ACC3 bit) in 330 s. Every other check passed.

Lines from the run::

    PASS  frozen       7 of 7 items passed      ports, pins, pin order, outline, placement: 0 changes
    PASS  goals        5 of 5 items passed      cells added 296 (at most 350), moved 0 (0), nets rerouted 482 (510)
    PASS  equiv        6 of 6 items passed      against synthesis of the patched RTL
    PASS  rtl          7 of 7 items passed      against the patched RTL
    PASS  gatesim      24 of 24 items passed    the patched bench on both netlists
    PASS  slack        63 of 63 items passed
    PASS  clocks       39 of 39 items passed
    PASS  electrical   28 of 28 items passed
    PASS  crossings    13 of 13 items passed
    PASS  lvs          27 of 27 items passed, 1556 s
    PASS  drc          3 of 3 items passed, 3237 s
            note: not counted: 665 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    figures: ... synth_cells=40104 ... power_mw=59.572 ... setup_slack_ns=0.008036 hold_slack_ns=0.097937 ...
    SIGNOFF FAIL corr_chip_eco1 (not signed off): 31 passed; failed: faults; not applicable: levels, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (release run, 2b817c2)
     - 1.1 ECO (b2b1eb0)
   * - cells added, removed, resized, moved
     - 
     - 296, 0, 0, 0
   * - nets rerouted (new nets and 1.0 nets that gained or lost a pin)
     - 
     - 482
   * - setup, worst (func, slow)
     - +0.035 ns, ``rst_n`` into the TAP reset synchronizer
     - +0.008 ns, the same path
   * - setup, register to register
     - +0.280 ns
     - +0.271 ns (``read_strip_q`` to ``tap_i_q``, a 1.0 path)
   * - hold, worst (fast)
     - +0.120 ns
     - +0.098 ns, ``command_wdata_q[9]`` into ``floor_q[9]``
   * - insertion, worst flop, slow / typ / fast
     - 2.188 / 1.358 / 0.880 ns
     - 2.546 / 1.606 / 1.060 ns, the floor flops
   * - insertion, time-mark register, slow / typ / fast
     - 2.004 / 1.248 / 0.808 ns
     - 2.008 / 1.250 / 0.809 ns
   * - workload power, typical / fast (estimates)
     - 59.52 / 74.48 mW
     - 59.57 / 74.54 mW
   * - static drop at 1.25 times, VDD / VSS, typical
     - 3.09 / 4.09 mV of 24 mV
     - 3.09 / 4.09 mV
   * - the same at the fast corner
     - 3.51 / 4.65 mV of 26.4 mV
     - 3.52 / 4.65 mV
   * - worst current density, typical / fast
     - 32.8% / 37.3% of the limit
     - 33.5% / 38.1%
   * - scan chains, flops
     - 4,028 and 4,028
     - 4,040 and 4,041
   * - scan chains, shift cycles (scan shift, 0 mismatches)
     - 4,028 and 4,027
     - 4,040 and 4,040
   * - strict antenna deck
     - 0 markers
     - 0 markers

The floor flops are now the latest clock pins of the core clock. Sign-off's clock check puts them 0.495 ns after
the mean arrival of the registers on port paths at the slow corner (2.39 against 1.895 ns), inside its 0.5 ns rule
by 5 ps. The first try hung the clock gate from a leaf and failed that rule at 0.647 ns (2.545 ns), so the gate now
hangs one level above the leaves. The insertion check, which reads the arrival with the constraints' derates, gives
the floor flops 2.546 ns, inside the 3.5 ns cap. The time-mark register moved by 4 ps, since the gate loads a net of
the trunk above its leaf.

The thinnest margin shrank from +0.035 to +0.008 ns. The path, ``rst_n`` through 27 cells of its buffer tree into
the TAP's reset synchronizer, keeps its cells, and the ECO touched no net on it by name, so the loss comes from
the load and the wires that the ECO added to the ``rst_n`` tree beside it. We did not trace it further. The path is
a reset release within a 7.405 ns bound, and it still meets at every corner.

Worst paths through the new logic
---------------------------------

``make eco-paths`` reports the paths through the new cells' outputs on sign-off's extraction with the constraints'
derates. Its own timing differs from sign-off's by a few tens of picoseconds, and sign-off's figures above govern.

At the slow corner the worst setup through new cells is +0.674 ns: ``difference_q`` through the 1.0 compare logic of
a flag, then the new gate that clears it below the floor, into ``flags_q[4]``. The comparison of ``mP`` with the
floor meets with more to spare, and the register's long wires meet with whole cycles in hand.

At the fast corner the worst hold through new cells is +0.066 ns by this report and +0.098 ns by sign-off: the
load of ``floor_q`` from ``command_wdata_q``, whose source is clocked about 0.27 ns before the floor flops. The wire
from the configuration registers to the floor register, beside the metric unit, supplies that delay, so no delay
cell was needed there. The two delay cells of the ECO sit where the chains enter the floor register.

Layout
------

.. image:: corr_chip_eco1.png
   :width: 360

.. image:: corr_chip_eco1_zoom.png
   :width: 600

The new cells are red (``make eco-picture``). The cluster in the north-east is the floor register and the
comparison beside the metric unit, the one west of the centre is the read-back and version gates beside
``response_q`` and the decode, and between them run the buffered wires. The single cell in the east is the buffer
that carries chain 0 from a flop of strip 3 to the first floor flop.
