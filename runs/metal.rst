Release 2.2: the floor bit in metal
===================================

Release 2.2 sends each record's floor decision in flags bit 15 and reads ``ID`` version 0x03. It is made on the
routed 2.1 database (DEF 9b227f4a) with three spare cells of cluster 29 and version bit 0's partner tie, in metal
alone. The design notes (section "Release 2.2") give the design. The layout is ``make metal-eco`` (about three
minutes: the change, the scratch routing, the final report, the stream and the fill), and the level's recorded run is
``make signoff-level LEVEL=corr_chip_compact_eco1 SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_THREADS=10`` on the layout
at commit cc3647e (routed DEF a3e10b37), rows ``corr_chip_compact_eco1`` of ``runs/signoff.csv``. Commit 423d573
added the ring's move (section Supply ring space); the level's recorded run within the release run at 423d573, on
that layout (routed DEF f4784133), wrote the same rows again, and the tables below give its figures where they
differ.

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
     - 9 of the change list's 10, and VSS from 423d573 on (10 in all)
   * - TopMetal2 space between the VDD and VSS rings, south and north
     - 4.000 um over 1,634.08 um (two gaps under the kit's 5 um)
     - 5.0 um from 423d573 on (``make wide-space``: 0 gaps)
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
     - the same; at 423d573 39.0% and 34.9% (pads at fast 39.5%, 2.1: 39.4%), drop unchanged
   * - DRC with density and the extra rules; LVS; strict antenna deck
     - 0; clean; 0 markers
     - 0; clean; 0 markers in 31 rules (at 423d573: 0 in 2,086 s, clean, 0 markers)
   * - scan chains
     - 4,041 and 4,040 flops, 0 mismatches
     - the same chains, 0 mismatches; the floor register in none
   * - ``ID``
     - 0x4D43020C
     - 0x4D43030C (a read expecting 0x02 fails)
   * - mutants of the sign-off draw, all and control
     - 26 of 30, 19 of 20 (kit memory models)
     - 26 of 30, 19 of 20 (own model of the sample buffer's memory)

Supply ring space
-----------------

The kit's rule TM2.bR asks 5 um of space beside a TopMetal2 line wider than 5 um where two lines run side by side
for more than 50 um. The core ring's VDD and VSS rings are 10 um wide and 4 um apart, and on their TopMetal2 sides
(south and north) they run together for 1,634 um. ``make wide-space`` (``scripts/wide_space.py``: the rule's
separation without shielding, with the kit's rule values) on 2.1's GDS, and as it stood on 2.2's before the move::

    TopMetal2 shapes 127, of them wider than 5 um 120
    gap 4.000 um over 1634.08 um at (346.000, 344.880) to (1980.080, 348.880), centre (1163.04, 346.88)
    gap 4.000 um over 1634.08 um at (346.000, 1983.380) to (1980.080, 1987.380), centre (1163.04, 1985.38)
    wide-space: 2 gaps
    FAIL: 2 TopMetal2 gaps under 5 um beside a wide line

The same two gaps are on the GDS of 1.0 and 1.1 (1,844.32 um long, centres (1268.16, 346.88) and
(1268.16, 2197.06)) and of 3.0 (as 2.1's), all from the floorplan's ring settings, which those releases keep.

The kit's deck (``run_drc.py --table topmetal2``, about a minute) passes 2.1's GDS and 2.2's before the move. It
checks the rule as a separation between TopMetal2 and its wide part, and a wide line's edge, which is in both, shields
the gap between two wide lines. On the step's drawn bad case (``tests/cases/wide_space/lines.py``: two 10 um lines
4 um apart over 200 um, and a 10 um line beside a 2 um one 4 um away) the kit's deck reports one TM2.bR marker, the
pair with the narrow line::

    TM2.bR edge-pair: (200,64;0,64)/(0,60;200,60)

and the project's step both::

    gap 4.000 um over 200.00 um at (0.000, 10.000) to (200.000, 14.000), centre (100.00, 12.00)
    gap 4.000 um over 200.00 um at (0.000, 60.000) to (200.000, 64.000), centre (100.00, 62.00)
    wide-space: 2 gaps

The layout stage now moves the VSS ring's two TopMetal2 sides 1 um toward the core on the spliced DEF
(``scripts/ring_space.py``)::

    ring_space: VSS TopMetal2 ring sides moved 1.0 um toward the core (y 353880 -> 354880, 1978380 -> 1977380);
    52 TopVia2 arrays moved, 4 pad straps lengthened, 2 port shapes moved

The 52 arrays are the four ring corners, 44 TopMetal1 stripe crossings and the four pad straps' arrays; each keeps
its 5 by 5 cuts. The four VSS pad straps on TopMetal1 (south at x 838 to 858 and 1,108 to 1,128 um, north at 1,108
to 1,128 and 1,701 to 1,721 um) grow by 1 um to the sides' new far edge. On the new GDS::

    TopMetal2 shapes 127, of them wider than 5 um 120
    wide-space: 0 gaps

The kit's tables for TopMetal1, TopMetal2, TopVia1 and TopVia2 (``run_drc.py``, 41 s) found no violation on it,
and a scratch run of the sign-off command's frozen and goals checks on the new DEF found ports, pins, pin order,
outline, placement, base layers and clock tree unchanged, cells added, moved, removed and resized 0, and 10 nets
rerouted: the nine of the change list and VSS. The goal on rerouted nets is now 10.

The deck's other rules of that form, the wide-line spaces M1.e and M1.f (Metal1) and Mn.e and Mn.f (Metal2 to
Metal5), were read once in the same way with a scratch script on the GDS of 1.0, 1.1, 2.1, 2.2 (after the move)
and 3.0, shielded and not: every count was 0 both ways. That reading is not among the level's checks.

``runs/corr_chip_compact_ring.png`` (2.1) and ``runs/corr_chip_compact_eco1_ring.png`` (2.2) show the ring's south
side beside the pad strap at x 1,108 to 1,128 um, a window from (1,090, 325) to (1,150, 365) um (``make
ring-picture``): TopMetal1 blue, TopMetal2 orange, TopVia2 cuts black, the VSS ring the upper band and the VDD ring
the lower.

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
