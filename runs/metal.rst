Release 2.2: the floor bit in metal
===================================

Release 2.2 sends each record's floor decision in flags bit 15 and reads ``ID`` version 0x03. It is made on the
routed 2.1 database (DEF 9b227f4a) with three spare cells of cluster 29 and version bit 0's partner tie, in metal
alone. The design notes (section "Release 2.2") give the design. The layout is ``make metal-eco`` (about three
minutes: the change, the scratch routing, the final report, the stream and the fill), and the level's recorded run is
``make signoff-level LEVEL=corr_chip_compact_eco1 SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_THREADS=10`` on the layout
at commit cc3647e (routed DEF a3e10b37), rows ``corr_chip_compact_eco1`` of ``runs/signoff.csv``.

Change list
-----------

``metal/changes.txt`` takes ``spare_29_flop_a`` for the floor register, ``spare_29_mux2`` for its load and
``spare_29_or2`` for flags bit 15, and swaps version bit 0 onto ``u_bit0_partner``. The stage's log::

    [INFO FLW-0988] 3 spare cells taken, 11 pins moved, 10 nets to route.

The ten nets are the three new ones (``floor_q``, ``floor_next``, ``word[15]``), ``flags_q[15]``, ``below_floor_q``,
the flags gate's enable ``net13633``, the tie nets ``spare_29_hi_a`` and ``spare_29_lo_b``, version bit 0's net
``_07406_`` and the partner's old net ``_32100_``, which has one pin and no wire.

Routing the changed nets alone
------------------------------

The scratch session held every other net as special wiring and routed the ten::

    [INFO FLW-0990] 51915 nets held as special wiring (848476 shapes), 10 to route.
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1582 um.
    [INFO FLW-0991] Antenna violations on the changed nets: 0.
    splice_nets: 10 changed nets, 9 with wires, taken into build/compact_eco1/layout/spliced.def

The new wire is 18 um on Metal2, 23 um on Metal3, 247 um on Metal4, 1,090 um on Metal5 and 202 um on TopMetal1,
with 144 vias, most of it ``below_floor_q``'s run of about 450 um from the metric unit to cluster 29 and the
flags enable's branches. Detailed routing needed one repair pass for a Metal5 spacing marker. The routed DEF differs
from 2.1's in those ten nets alone (a text comparison of the two DEFs), and the sign-off command's frozen check
agrees:

.. list-table::
   :header-rows: 1

   * - kept item or figure
     - result
   * - ports, pins, pin order, outline, placement, base layers, clock tree
     - 7 of 7 unchanged, no exception
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets rerouted
     - 9 (goal: at most 9)

The fill step copied 2.1's 17,283 GatPoly fill shapes and its Activ fill from 2.1's GDS and drew the metal fill
again. A second build of the layout from its committed scripts gave the same routed DEF.

Worst paths through the new cells
---------------------------------

From ``make metal-paths`` on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup
     - worst hold
   * - slow
     - +2.998 ns, ``flags_q[15]`` through ``spare_29_or2`` and the ``a22oi`` to ``word_q[15]``
     - +0.482 ns, ``below_floor_q`` through the mux into the floor register
   * - fast
     - +5.726 ns
     - +0.168 ns, the floor register's own hold loop through the mux

The slow path's largest step is 2.1's own: the ``a22oi`` drives 0.12 pF to the word register 1.23 ns, as before.
No hold fix was needed, so no spare buffer is taken.

Insertion
---------

The clock tree and its wires are 2.1's. ``make insertion-compare`` compares every one of the 7,786 sinks with 2.1 at
each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - largest change
     - sinks over 5 ps
   * - slow
     - +12.5 ps
     - 106
   * - typical
     - +7.4 ps
     - 106
   * - fast
     - +4.1 ps
     - 0

All of the 106 are clocked through ``clknet_leaf_22``, the tree net that also clocks the flags gate: the metric
unit, the flags registers, strip 5, the collars of strips 4 and 5 and cluster 29's spare flops. The flags enable's
new wire passes beside it and adds 1.95 fF of coupling (sign-off's slow extraction: 15.2 to 17.1 fF), and 41 of
the sinks also lie below ``clknet_7_54`` (+0.46 fF) and 6 below ``clknet_leaf_332`` (+1.99 fF), the leaf of
cluster 29. The extra load slows those buffers' edges. The worst insertion (2.207 / 1.391 / 0.936 ns)
and the time-mark register (1.978 / 1.252 / 0.834 ns) are 2.1's to the picosecond, and setup and hold are 2.1's
figures. A wider spacing rule on the changed nets would keep them further from the leaf net; since no slack moves,
it was not tried.

Before and after
----------------

From the recorded runs of the two levels (2.1: the layout of 32de287; 2.2: the layout named above), the project's
checks on each and ``make insertion-compare``:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 2.2
   * - cells, spare cells used
     - 111,591 components in the DEF; 972 spares, none used
     - the same cells; 3 spares used (``dfrbp_1``, ``mux2_1``, ``or2_1`` of cluster 29), version bit 0 on its partner
   * - nets rerouted
     -
     - 9 of the change list's 10
   * - wire, Metal2 / Metal3 / Metal4 / Metal5 / TopMetal1 (mm)
     - 730.99 / 1,054.44 / 704.19 / 820.41 / 128.64
     - 730.91 / 1,054.12 / 704.34 / 821.14 / 128.85
   * - wire in all, vias
     - 3,438.68 mm, 392,123
     - 3,439.36 mm (+0.68), 392,196
   * - setup with 5% OCV at slow, hold at fast, every mode
     - +0.395 ns, +0.132 ns
     - +0.395 ns, +0.132 ns
   * - worst slack through the new cells
     -
     - setup +2.998 ns (slow), hold +0.168 ns (fast)
   * - insertion, worst flop, slow / typ / fast
     - 2.207 / 1.391 / 0.936 ns
     - 2.207 / 1.391 / 0.936 ns; 106 sinks later by 5 to 12.5 ps at slow
   * - time-mark register, slow / typ / fast
     - 1.978 / 1.252 / 0.834 ns
     - 1.978 / 1.252 / 0.834 ns
   * - workload power, typical (estimate); clock network
     - 62.32 mW; 9.50 mW
     - 62.32 mW; 9.51 mW
   * - drop at 1.25 times, typical / fast
     - 3.70 / 3.79 mV; 4.19 / 4.29 mV
     - the same
   * - current density at 1.25 times, typical (worst, pads)
     - 39.0%, 34.8% of the limit
     - the same
   * - DRC with density and the extra rules; LVS; strict antenna deck
     - 0; clean; 0 markers
     - 0; clean; 0 markers in 31 rules
   * - scan chains
     - 4,041 and 4,040 flops, 0 mismatches
     - the same chains, 0 mismatches; the floor register in none
   * - ``ID``
     - 0x4D43020C
     - 0x4D43030C (a read expecting 0x02 fails)
   * - mutants of the sign-off draw, all and control
     - 26 of 30, 19 of 20 (kit memory models)
     - 26 of 30, 19 of 20 (own model of the sample buffer's memory)

Picture
-------

``runs/corr_chip_compact_eco1.png`` shows the die with the three taken spares in red and version bit 0's pair in
blue; ``runs/corr_chip_compact_eco1_zoom.png`` shows cluster 29.

Not run or not met
------------------

* The sign-off command's mutant draw over the 2.2 sources left 25 of 30 caught with the kit's memory models (run
  of the same layout, stopped after its DRC). The two new survivors (the flags gate's test enable stuck at 1, and
  bit 10 of ``flag_word``'s OR stuck at 0) cannot show at the ports at 12 taps. The sample buffer's memory model
  that flags port collisions then caught the collar's command echo, and the recorded run gives 26 of 30, exactly
  the bar (design review, section Surviving mutants).
* Two cells of the change (the floor register and its mux) are not reached by scan, and the floor register holds an
  unknown value in capture, which a pattern that captures ``word_q[15]`` through the flags field must mask.
* The 26 pins above 80% of the slew limit on 2.1's routed wires were left as they are: each cluster has one buffer
  of each strength, kept for changes of function and their hold fixes.
* 106 sinks arrive 5 to 12.5 ps later than at 2.1 at the slow corner, from the coupling of the flags enable's new
  wire to one leaf net. Setup and hold are unchanged. A wider spacing rule on the changed nets was not tried.
