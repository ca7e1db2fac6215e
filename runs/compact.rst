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
with checksum 0ab3ba4e and ``make eco`` the 1.1 ECO's with aa96b195, those of their release runs. ``make route``
rebuilt the 1.0 DEF equal again after the later changes to the port-tree and clock-tree scripts, and the release
run of release 2.0 rebuilt both equal.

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
of the padded trunk, and sign-off read the same path at +0.882 ns (func, slow), against +0.035 ns at 1.0 and +0.008
ns at 1.1; its worst removal is +0.372 ns, on the divider.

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

The recorded sign-off
---------------------

``make signoff-level LEVEL=corr_chip_compact THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` on the layout of
commit 9959644 (routed DEF checksum 56a93f37) ran the sign-off command whole, with the kit's extra DRC rules, the
strict antenna deck beside it, the project's checks and the hand-off, about 75 minutes, of which the DRC took 47.
Its figures are the ``corr_chip_compact`` rows of ``runs/signoff.csv``. Lines from the run::

    PASS  rebuilt      1 of 1 items passed      the compact die's pad table
    PASS  equiv        6 of 6 items passed      against synthesis of the patched RTL
    PASS  rtl          7 of 7 items passed      against the patched RTL
    PASS  gatesim      24 of 24 items passed    the patched bench on both netlists
    PASS  crossings    13 of 13 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       39 of 39 items passed
    PASS  electrical   28 of 28 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          27 of 27 items passed, 1388 s
    FAIL  drc          3 of 4 items passed, 2820 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1163.00, 1163.00)
    PASS  goals        2 of 2 items passed      die 5,410,276 um2 (at most 5,410,300); throughput 720.2
    PASS  faults       3 of 3 items passed, 267 s
    figures: bench_channel_msps=720.2 synth_cells=40104 die_area_um2=5.4103e+06 core_area_um2=2.5802e+06
             cell_area_um2=9.3756e+05 ... power_mw=62.452 ... setup_slack_ns=0.34524 hold_slack_ns=0.076588 ...
    SIGNOFF FAIL corr_chip_compact (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, record

Every check but the DRC passed. The DRC found the die's GatPoly at 14.00% against the kit's global minimum of 15%
(9.65% drawn in the cells and macros, 4.34% fill). The fill puts Activ and GatPoly only where no cell stands, and the
compact core leaves 1.08 mm2 of that, against far more on 1.x's half-empty core. The compact level now takes a fill
unit with more GatPoly (``FEOL_FILL = poly``: a 2.9 um Activ bar and a 4.9 um GatPoly bar in each 10 by 5 um unit,
1.1 um apart, in place of a 4 um Activ square and a 3.4 um GatPoly one). On the same routed layout it gives 15.91%
GatPoly (6.26% fill) and 36.16% Activ (3.71% fill; the minimum is 35%), and the kit's density deck
(``run_drc.py --density_only``) passed with no violation. The layout itself is unchanged, so every other figure of
the run stands. ``signoff run signoff/corr_chip_compact.toml --only drc`` on the new GDS at commit f9f9160, with the
kit's extra rules, then passed::

    PASS  drc          3 of 3 items passed, 2484 s
            note: not counted: 665 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Project checks of the run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and utilization, routed DEF
     - 0 failed; utilization 64.8% placed (judged, 64% to 66%), 67.4% routed (recorded)
   * - insertion, slow / typ / fast
     - worst 2.194 / 1.367 / 0.898 ns; time-mark register 2.063 / 1.295 / 0.851 ns, +0.055 / +0.045 / +0.042 ns
       from 1.1's; the case with the target moved by 0.2 ns failed as it must
   * - drop at 1.25 times, typical (62.45 mW) and fast (77.73 mW)
     - VDD 3.68 / VSS 3.57 mV of 24 mV; VDD 4.17 / VSS 4.04 mV of 26.4 mV
   * - current density at 1.25 times, typical and fast
     - 0 of about 300,000 segments, vias, pad connections and cell pins over the limit; worst 49.9% and 56.4% of it
       (a Metal1 cell supply pin, VSS), pad connections 34.9% and 39.5%, vias 6.5% at most
   * - scan shift, final netlist
     - 4,041 and 4,039 shift cycles, 0 mismatches; the broken chain failed as it must
   * - four-state reset simulation
     - 0 unknown output samples
   * - BIST, final netlist
     - pass; with the stuck bit, ACC3 named
   * - strict antenna deck
     - 0 markers in 31 rules; its two faulty cases failed and its clean case passed
   * - pad order
     - the 52 pads keep the edges, cells and order of release 1.0's table; two swapped pads failed as they must

Worst paths
-----------

From the recorded run's timing reports (``scripts/worst_paths.py build/signoff/corr_chip_compact/timing``). The
mbist mode has the func mode's paths.

.. code-block:: text

    func setup, binding corner slow_1p08V_125C
      u_core.g_strip_collar[1].u_collar.unit_expected_q -> u_core.g_strip_collar[1].u_collar.fail_q  slack 0.345 ns
        data path 6.117 ns through 10 cells; largest step 2.232 ns at _63864_/Y (sg13g2_o21ai_1)
        clock pins at 2.014 (launch) and 9.020 (capture)
      u_core.u_dump.read_strip_q[0] -> u_core.u_dump.read_wait_q  slack 0.419 ns
        data path 6.303 ns through 14 cells; largest step 1.788 ns at _32861_/Y (sg13g2_nand2b_1)
    func hold, binding corner fast_1p32V_m40C
      u_core.u_state.header_start_epoch_q[6] -> u_core.g_strip[0].u_strip.u_ram.u_macro  slack 0.077 ns
        data path 0.547 ns through 5 cells; clock pins at 0.716 (launch) and 0.773 (capture)
      u_core.u_sbuf.u_capture.write_address_q[7] -> u_core.u_sbuf.u_ram_high.u_macro  slack 0.084 ns
    shift setup, binding corner slow_1p08V_125C
      u_core.u_tap.tdo_q -> tdo  slack 2.182 ns (the output pad takes 2.521 ns)
    shift hold, binding corner fast_1p32V_m40C
      u_core.u_state.header_start_epoch_q[6] -> u_core.g_strip[0].u_strip.u_ram.u_macro  slack 0.077 ns
      u_core.u_sbuf.read_count_gray_q[3] -> u_core.u_sbuf.u_read_count_sync.stage1_q[3]  slack 0.081 ns

The worst setup path is a BIST collar's compare into its fail flag, whose last gate drives a long net (2.23 ns);
the adder trees, the binding paths of the first compact layout, now meet with more than 0.4 ns. The worst hold
paths are SRAM data and address inputs, which the macros' hold times bind, as at 1.x.

Grid
----

The grid is release 1.x's structure at the same 75 um mesh pitch: the core ring, TopMetal1 and TopMetal2 stripes of
10 um, six-cut stacks to the Metal1 rails, Metal5 straps over the macros, and the same six supply pairs with their
20 um straps. The before-and-after record at 1.25 times the workload's power:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 on the 2,536 um die (release run)
     - 2.0 on the 2,326 um die (recorded run)
   * - workload power, typical / fast (estimates)
     - 59.57 / 74.54 mW
     - 62.45 / 77.73 mW
   * - static drop, typical, VDD / VSS
     - 3.09 / 4.09 mV of 24 mV
     - 3.68 / 3.57 mV
   * - static drop, fast, VDD / VSS
     - 3.52 / 4.65 mV of 26.4 mV
     - 4.17 / 4.04 mV
   * - worst current density, typical / fast
     - 33.5% / 38.1% of the limit
     - 49.9% / 56.4% (a Metal1 cell supply pin)
   * - worst pad connection, typical / fast
     - 26.4% (west pad, 8.9 mA; 1.0's final layout, whose grid 1.1 keeps) / not recorded
     - 34.9% / 39.5% (a south pad, 11.7 mA at typical)
   * - worst via, typical
     - 5.9% (1.0's final layout)
     - 5.8% (a six-cut rail stack)

The maps read three things. The drop stays near 15% of its budget: the compact core is shorter from pad to centre,
which offsets its denser current. The worst current densities are in the cells' own Metal1 supply pins and rails,
where the compact rows draw more current per micron; the mesh pitch does not change them. The most loaded pad is now
on the south edge (11.7 mA at typical, 39.5% of the pad connection's limit at the fast corner), where 1.x's were the
west pads. So the mesh keeps its 75 um pitch: the maps leave room for a coarser one, but a new pitch means a new
layout and sign-off for no target that the current one misses, and the TopMetal2 stripes give that layer most of
its 33.7% global density (minimum 25%).

The time-mark multicycle in every stage
---------------------------------------

The floorplan stage's log warns that the multicycle of ``time_mark`` is dropped once the flops become scan flops::

    [WARNING STA-3294] set_multicycle_path -setup -from {time_mark} -to {u_core.u_mark.mark_sample_q$_DFFE_PN0P_/D}
        is dropped: pin u_core.u_mark.mark_sample_q$_DFFE_PN0P_/D is gone, and -to names nothing else.

The dropped copy is the one read before the swap, which named the old instance's pin. The swap script reads the
synthesis constraints again at once (``flow/scan/replace.tcl``), and every stage's SDC carries the multicycle.
``make mark-multicycle`` reads each saved stage's database with the SDC written beside it and times the path from
``time_mark`` into the capture register; it fails where the setup check is not four cycles or the hold check is not
back at the launch edge, and ``make mark-multicycle-bad`` shows it failing on the placed stage with the multicycle
stripped from its SDC (1 cycle, required 6.826 ns). On the compact layout and on the rebuilt 1.0 layout, every stage
from 2_floorplan to 6_final gives four cycles: setup required 29.041 ns before the clock tree and 30.284 ns (1.0:
30.141 ns) after it, hold required -0.197 ns and 1.207 ns (1.0: 1.046 ns). So no stage timed that input as a
single-cycle path on these builds; the check runs in CI through placement and at every level's sign-off.

Layout
------

.. image:: corr_chip_compact_routed.png
   :width: 360

.. image:: corr_chip_routed.png
   :width: 360

The compact layout (left, ``make routed-picture LEVEL=corr_chip_compact``) beside the 1.0 layout (right), at the
same scale of the picture and not of the die: the compact die is 2,326 um square, 1.x's 2,536 um.
