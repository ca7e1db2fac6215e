Release 2.0: the compact die
============================

The compact level ``corr_chip_compact`` is release 1.1's function (the 1.0 RTL with the prompt-floor patch, whose
synthesis the ECO level's sign-off also reads) laid out anew by the flow on a core at 65% utilization. Its settings
are ``flow/levels/corr_chip_compact.mk``; the runs below decided them. Each run is ``make route route-report
place-report LEVEL=corr_chip_compact THREADS=8`` from an empty ``build/compact`` (about five minutes), read with the
flow's own extraction unless it says sign-off. Rows ``compact_*`` of ``runs/runs.csv`` hold the same figures.

Settings by level
-----------------

Each level has a settings file in ``flow/levels``: the build folder, the sources and netlist that the layout starts
from, and what differs in the layout (core side, accumulator column, grid pitch, placement density and timing mode,
port trees, clock-data buffers, the time-mark register's clock cells, routed hold rounds, and the floorplan check's
channel width and utilization range). ``corr_chip_eco1.mk`` takes ``corr_chip.mk``. Each shared script reads a
setting with a default equal to release 1.x's value. After the change, ``make route`` rebuilt the 1.0 routed DEF
with checksum 0ab3ba4e and ``make eco`` the 1.1 ECO's with aa96b195, those of their release runs, and they did again
after every later change to a shared script in this record.

Core from the first placement
-----------------------------

The first placement on the planned 1,606 um core (run ``compact_place1``) measured 873,019 um2 of cells, under the
877,000 um2 at which the core would have been recomputed, and the nine macros' 802,106 um2. At 65% those need
2,577,115 um2, a side of 1,605.3 um, so ``CORE_SIDE = 1606`` stands: the core takes the whole sites and rows that
cover it (1,606.08 by 1,606.50 um), and with the 360 um pad ring on each side the die is 2,326 um square
(5,410,276 um2, inside the locked 5,410,300).

.. list-table::
   :header-rows: 1

   * - run
     - cells at placement (um2)
     - utilization (floorplan check)
     - mean density on the rows
     - channels 0 / 1 / 2 at placement
   * - ``compact_place1``: density 0.68, placement without timing
     - 873,019
     - 64.9%
     - 58.2%
     - 59.7% / 57.0% / 62.5%
   * - ``compact_final``: density 0.68, timing-driven placement
     - 870,604
     - 64.8%
     - 58.1%
     - 59.0% / 57.2% / 60.1%

Floorplan
---------

The state macro stays flush with the north-west corner. The accumulator column (1,262.68 um, six macros in three
facing pairs with 170 um channels) stands flush with the east edge with its top edge 40 um below the state macro's
bottom, one halo for each, which the floorplan check holds (``accumulator column below the state macro's halo``:
column top 1,864.68 um, state bottom 1,905.02 um); 219 um of rows remain below it for the dump, metrics and framer.
The sample buffer pair stays on the west edge, 150 um above the core's bottom edge. Every macro is R0 or MX.

Placement density
-----------------

The rows that the macros' halos leave measure 1,499,634 um2 (the floorplan check's ``row area`` note), against about
2.4 mm2 at release 1.x, so the cells fill 58% of them on average. At 1.x's target of 0.60 the placer would spread
them nearly evenly; the compact level takes 0.68, which leaves clusters about 17% above the mean. With it the three
channels stay between 57% and 61% at placement, under the 70% of the plan, and the strip registers stay in their
channels: at placement the worst path from each accumulator macro ends on its own strip's ``read_data_q`` with 1.34
to 1.38 ns to spare (a query of the placed database, ``find_timing_paths -from`` each macro).

Global route of the placed design (``make channels LEVEL=corr_chip_compact``) found 30, 8 and 0 gcell edges over
the adjusted capacity in channels 0, 1 and 2, of 1,314 in the whole core. Binned by 200 um, the hot spot is the
east edge of the datapath beside the column (x 1,000 to 1,200 um, y 600 to 1,000 um in die coordinates), where the
adder trees meet the pre-sum bus: 377 of the 1,314 edges. The global route of the clock-tree stage's database
ended with 1,505 tracks over the adjusted capacity on 1,103 edges (that capacity keeps part of Metal2 and Metal3 back
for pin access) and no edge over its real capacity, against 6 tracks on 4 edges at 1.0; detailed routing then
converged in about two minutes with no violation left.

Closure runs
------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (slow)
     - hold (fast)
     - worst recovery
     - time-mark register, slow
   * - ``compact_place1``
     - the 1.x settings but core, column and density
     - +0.011 ns
     - -0.074 ns
     - +0.03 ns
     - 1.848 ns
   * - ``compact_route3``
     - ``rst_n`` branch for the reset synchronizers; clock-data buffer and delay cell on the divider's net
     - +0.004 ns
     - +0.117 ns
     - +0.02 ns (the divider)
     - 
   * - ``compact_route4``
     - timing-driven global placement; the divider on the ``rst_n`` branch
     - +0.728 ns
     - +0.117 ns
     - +0.73 ns
     - 2.107 ns (two cells)
   * - ``compact_route5``
     - one cell on the time-mark clock; three routed hold rounds
     - the router stopped (LPN-0009)
     - 
     - 
     - 
   * - ``compact_final``
     - one routed hold round
     - +0.562 ns
     - +0.058 ns
     - +0.91 ns
     - 2.006 ns

Setup. The first run met setup by 11 ps on the adder trees. The worst path ended on
``g_tree[4].u_tree_q.quad_sum_q[1][9]`` after an ``o21ai_1`` that drove 0.14 pF with a 2.1 ns slew (1.73 ns): the
gate sat at y = 465 um and its register at y = 1,013 um. Placement without timing had pulled the sum registers toward
their loads, about 550 um from the adders that feed them. Timing-driven global placement (``GPL_TIMING_DRIVEN = 1``
for this level) kept them together: +0.443 ns at placement against -0.607 ns, +0.728 ns routed.

Hold. ``fetch_active_q``'s scan input hung on the net of the result-clock divider, which the divider clocks from near
the root (-0.07 ns at the fast corner). On 1.x the tree builder typed that net a clock net and the clock-tree stage
moved its data loads behind a buffer, where hold repair can pad them. Here the builder left the net untyped, so the
level traces the nets into a generated clock's source cell as well (``CLOCK_DATA_NETS = traced``), and a scan input
there gets a delay cell of its own, since hold repair still left it short behind the buffer: +0.117 ns.

Reset release. The thin margin of 1.x is the release of ``rst_n`` into the reset synchronizers, bounded by one core
period from the pad with no clock latency credited (``set_max_delay`` with ``-ignore_clock_latency``). On the 1.0
layout (routed database of 0ab3ba4e, the flow's extraction, 5% derate) the path into the TAP synchronizer arrives at
7.073 ns against 7.198 ns: eleven buffers of the tree take 1.53 ns from the pad, and ten buffers that the slew and
fanout repair strung on the tree's last net, from a ``buf_1`` leaf to the synchronizer's bypass gate far from that
leaf's other loads, another 1.09 ns; the bypass gate, a slew buffer and an inverter end it. On the compact layout hold repair also padded the tree's root and trunk for the
core registers' removal checks (two ``dlygate4sd3`` on the pad's net and one in the trunk, 1.96 ns at the slow
corner), and those pads lay on the synchronizers' paths too: +0.03 ns into the capture synchronizer. The compact
level therefore gives the loads of ``rst_n`` that reach the ADC, ring and TAP synchronizers a branch of their own
from the pad (``PORT_TREE_DIRECT``: a root buffer beside the tree's, then a repeater at most every 400 um to each
load), off the padded trunk. The result-clock divider joins that branch: it is clocked near the root, so its
recovery check is the tightest of the core registers (+0.02 ns on the padded trunk), while its early clock leaves
its removal check met without pads. On the final layout (``compact_final``, the flow's extraction, 5% derate) the
branch brings ``rst_n`` to the TAP synchronizer at 4.911 ns, 2.26 ns inside its bound (1.x: +0.126 ns on the same
reading), to the capture synchronizer with 2.27 ns, the ring synchronizer with 2.50 ns and the divider with 2.61
ns. The worst recovery of the whole ``rst_n`` tree is then +0.91 ns, on ``u_config.tap_offset_q[4][2]`` at the end
of the padded trunk; sign-off's figure follows below.

Routed hold rounds. The level asked for three rounds of hold repair on the routed wires. In ``compact_route5`` the
first round was undone, since what it won weighed less than what it lost, and the second stopped the router with
the tool fault of release 1.x (``build/compact/logs/.../5_2_route.log`` of that run)::

    [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack, hold or limits:
        setup slack 0.562, total 0.000, hold slack 0.125, pins at or over limits 28; violations of design rules,
        antennas, connections 0 0 0.
    [INFO RCX-0936] From now on each round changes few cells, near by, and keeps little in hand.
    thread '<unnamed>' (1487) panicked at crates/lp-opt/src/buf/sites.rs:98:64:
    index out of bounds: the len is 426 but the index is 426
    [CRITICAL LPN-0009] internal error: panicked at crates/lp-opt/src/buf/sites.rs:98:64:

So the level keeps one round, as 1.x does. Hold meets without a second one.

Clock and the time mark
-----------------------

The tree is built anew. A station may hold 1.1 and 2.0 chips on one time mark, so the time-mark register's
insertion must equal 1.1's within 0.1 ns at each corner (2.008, 1.250 and 0.809 ns). Without help the compact tree
clocked it at 1.848 ns at slow (``compact_place1``), 0.16 ns early. The clock-tree stage now puts the cells of
``MARK_CLOCK_CELLS`` between the register's leaf and its clock pin, before timing repair. Two ``buf_1`` gave 2.107,
1.346 and 0.893 ns; one ``buf_2`` gives 2.006, 1.280 and 0.850 ns in the flow's extraction. Sign-off's extraction
read 1.0's register 0.05 ns later at slow than the flow's and within 6 ps at typical and fast, which puts one
``buf_2`` inside the 0.1 ns at all three corners; the insertion check on sign-off's extraction decides (below).

Layout
------

.. image:: corr_chip_compact_routed.png
   :width: 360

.. image:: corr_chip_routed.png
   :width: 360

The compact layout (left, ``make routed-picture LEVEL=corr_chip_compact``) beside the 1.0 layout (right), at the
same scale of the picture and not of the die: the compact die is 2,326 um square, 1.x's 2,536 um.
