Release 2.1: spare cells and the version set in metal
=====================================================

Release 2.1 is release 2.0's compact die laid out anew with 54 spare-cell clusters and the ``ID`` version byte in
tie cells, each beside a partner of the other value. The design notes (section "Release 2.1") give the design; the
runs below decided the settings in ``flow/levels/corr_chip_compact.mk``. Each run is ``make place-report route gds
route-report LEVEL=corr_chip_compact THREADS=8`` from the 2.1 synthesis (about five minutes), then
``signoff run signoff/corr_chip_compact.toml --only timing`` (about two minutes) and the insertion check on its
extraction. Rows ``mask_*`` of ``runs/runs.csv`` hold the same figures.

Sources and spares
------------------

The 2.1 synthesis has 39,704 cells (2.0: 40,104), 18 of them tie cells kept by don't-touch: the sixteen version
cells and two of the logic's own. The spare hook's first try at a 200 um lattice placed 65 clusters and added 2,
67 in all, more than the plan's 50; at 240 um and 30 um of search it placed 37 and added 17 for reach, 54 in all,
every row sample within 149.1 um of a cluster. The first full run failed detailed placement on the clusters in
mirrored rows: an instance's orientation must be set before its location, or the flip moves it down a row. With
that fixed, every run placed all 972 spare cells where they were inserted, and the floorplan check's spare count,
ties, open outputs, clock root and reach passed on the placed and the routed DEF. The version pairs abut in one
row after detailed placement (1.92 um apart) and stay so through routing.

Closure
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ns)
     - time-mark register against 1.1, slow / typ / fast (ns)
     - note
   * - ``mask_spares``
     - spares and pairs, 2.0's settings
     - +0.283 / +0.293 (flow's extraction)
     -
     - the tree builder used 569 inverters among its leaves
   * - ``mask_tree``
     - leaf slew 0.114 ns, buffers only; timing weight cap 2; slew repaired to 80%
     - +0.507 / +0.122
     - +0.126 / +0.081 / +0.064
     - ``rebuffer15952`` drove 302.5 fF against 300 fF (electrical failed)
   * - ``mask_cap``
     - capacitance repaired to 90%; the time-mark ``buf_2`` taken out
     - +0.445 / +0.126
     - -0.173 at slow
     - the register early, as on 2.0's tree
   * - ``mask_final``
     - the ``buf_2`` kept
     - +0.395 / +0.132
     - -0.030 / +0.002 / +0.025
     - every timing check passed; routed DEF 9b227f4a

The slower leaves put the time-mark register 0.13 ns later in ``mask_tree``, so ``mask_cap`` took the ``buf_2`` out.
The capacitance margin changed placement and the tree enough that the register then came 0.17 ns early, and with the
``buf_2`` back it lies within 0.03 ns of 1.1 at each corner. Placement was judged before each detailed route: in
``mask_final`` the channels are 58.5%, 54.6% and 60.7% full and 1,159 gcell edges are over their adjusted capacity
at placement (2.0: 1,314), most where the adder trees meet the pre-sum bus; after the clock tree global routing ends
with 1,605 edges over the adjusted capacity and none short of tracks (2.0: 1,505).

Wire and power against 2.0
--------------------------

The 2.0 review found 2.0's routed wire 6.3% over 1.1's and its workload power 4.8% over. The power report's
instances and the routed wire by net class of 2.0's release run gave the causes (design notes, section "Wire,
power and the worst path of 2.0"). On 2.1's recorded run, by class (power at typical, estimates):

.. list-table::
   :header-rows: 1

   * - class
     - 2.0 power (mW)
     - 2.1 power (mW)
     - 2.0 wire (mm)
     - 2.1 wire (mm)
   * - clock tree buffers
     - 10.13 (internal 4.46)
     - 9.39 (internal 3.61)
     - 217.8
     - 217.8
   * - flops, latches, clock gates
     - 30.01
     - 29.63
     - 1,148.1 (register outputs)
     - 1,100.8
   * - logic, repair and hold buffers, port trees
     - 13.07
     - 13.29
     - 1,995.1
     - 2,077.0
   * - spare cells
     - 0
     - 0.77 (the 108 flops' clock pins)
     - 0
     - 4.6
   * - macros and pads
     - 9.24
     - 9.25
     - 35.1
     - 38.4
   * - total
     - 62.45
     - 62.32
     - 3,396.0
     - 3,438.7

The tree with leaf slew held to 0.114 ns has 138 ``buf_4`` leaves (2.0: 760), and its buffers draw 0.85 mW less
internal power; the 108 spare flops on the tree draw 0.77 mW at their clock pins, which is the cost of spare flops
that need no tree change. Wire grew 42.7 mm (+1.3%): repair buffers 312 more nets and 64.6 mm, from the slew and
capacitance margins, and the spares' tie nets 4.6 mm; register output wire fell 47.3 mm. Wire capacitance at
typical fell from 515.7 to 510.6 pF.

The worst path of 2.0
---------------------

2.0's worst setup path ended on ``g_strip_collar[1].u_collar.fail_q``, where ``_63864_`` (``o21ai_1``) drove a net
that the router took 924 um round the strip macro pair: 2.467 ns of slew (limit 2.507), a 2.235 ns step. Read with
the same script on 2.1 (slow corner, sign-off's extraction, no derate), the worst path into any collar's ``fail_q``
has +0.820 ns (2.0: +0.263 ns), and its largest step is an ``a22oi_1`` at 2.110 ns of slew (1.685 ns). The
repair at global route with the margins found 33 slew and 10 capacitance violations and mended all but three.

It did not mend all of the kind. With the slew limit set to 2.0 ns (80%) on the routed extraction, 26 pins of 2.1
are over it (2.0: 18), the worst 2.301 ns (2.0: 2.467 ns). The margin acts on the global route's parasitics, and
the detailed router's detours add more; the routed repair round repairs hold and broken limits only. So the cause
is found and the worst case is gone, but nets near the slew limit on routed wires remain, listed as a weakness.

Worst paths
-----------

From the recorded run's timing reports (``scripts/worst_paths.py build/signoff/corr_chip_compact/timing``)::

    func setup, binding corner slow_1p08V_125C
      u_core.u_strobe_gen.lane_enable[5] -> u_core.g_tree[12].u_tree_q.quad_sum_q[1][7]  slack 0.395 ns
        data path 6.042 ns through 21 cells; largest step 1.349 ns at _43661_/Y (sg13g2_a22oi_1)
      rst_n -> u_core.g_strip_collar[0].u_collar.address_q[7]  slack 0.533 ns  (recovery)
    func hold, binding corner fast_1p32V_m40C
      u_core.u_sbuf.u_capture.write_address_q[5] -> u_core.u_sbuf.u_ram_high.u_macro  slack 0.132 ns
        data path 0.513 ns through 5 cells; largest step 0.249 ns at hold17792/X (sg13g2_dlygate4sd3_1)

Shift and mbist bind on the same paths.

Trial metal-only change
-----------------------

``make version-trial`` on the routed ``mask_final`` database moved version bit 0's net (``_07406_``) from
``u_bit0`` (``tielo``) to ``u_bit0_partner`` (``tiehi``); the partner's own net went to ``u_bit0``. The
incremental global route and detailed routing rerouted that net alone in under two seconds with no violation and
no antenna violation, and the flow's final report, stream and fill wrote the trial's DEF, netlist and GDS. The
sign-off command on ``signoff/corr_chip_compact_trial.toml``, ``--only frozen,routing``::

    PASS  frozen       7 of 7 items passed      ports, pins, pin_order, outline, placement, base_layers, clock_tree
    PASS  routing      6 of 6 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1 wire_length_um=3.4387e+06

A first version of the stage left ``u_bit0``'s output unconnected, and the frozen figures then counted one cell
removed, since a cell with no connection drops out of the netlist that the check reads; placement and base layers
showed no change. Keeping the partner's unread net on the cell that the bit leaves gives both cells a connection.

``make id-read`` on the netlists::

    trial netlist:  ID read 4d43030c: chip code 4d43, version 03, taps 0c   BENCH PASS
    2.1 netlist:    ID read 4d43020c: chip code 4d43, version 02, taps 0c   BENCH PASS
    2.1 netlist, expecting 03:  version 02, expected 03   BENCH FAIL: version   (id-read-bad, as it must)

Not run on the trial: the other sign-off checks, since the trial is a record and its function differs from the 2.1
sources by the one bit.

Recorded run
------------

``make signoff-level LEVEL=corr_chip_compact SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_THREADS=10`` on the layout of
commit 32de287 (routed DEF 9b227f4a) ran the sign-off command whole, with the kit's extra DRC rules, the strict
antenna deck beside it, the project's checks and the hand-off, in 44 minutes. Its figures replace 2.0's rows
``corr_chip_compact`` of ``runs/signoff.csv``. Lines from the run::

    PASS  rebuilt      1 of 1 items passed      the compact die's pad table, unchanged
    PASS  equiv        6 of 6 items passed      against the 2.1 synthesis
    PASS  rtl          7 of 7 items passed      against the 2.1 sources
    PASS  structure    7 of 7 items passed
    PASS  mutants      2 of 2 items passed      26 of 30 and 19 of 20, the same five survivors
    PASS  slack        63 of 63 items passed
    PASS  lvs          27 of 27 items passed, 889 s
    PASS  drc          3 of 3 items passed, 1936 s
    PASS  goals        2 of 2 items passed      die 5,410,276 um2 (at most 5,410,300); throughput 720.2
    PASS  faults       3 of 3 items passed, 161 s
    figures: bench_channel_msps=720.2 synth_cells=39704 die_area_um2=5.4103e+06 core_area_um2=2.5802e+06
             cell_area_um2=9.4921e+05 wire_length_um=3.4387e+06 power_mw=62.32 setup_slack_ns=0.39545
             hold_slack_ns=0.13231 ...
    SIGNOFF PASS corr_chip_compact: 31 passed; not applicable: frozen, levels, record

Every project check passed: the floorplan check on the routed DEF (spares and pairs included), the strict antenna
deck (0 markers in 31 rules, 724 s) and its cases, insertion at three corners with the time-mark match and its
failing case, the grid at typical and fast with its failing case, scan shift and its broken chain, the four-state
reset, BIST on the final netlist and with the stuck bit, the pad order and its failing case, the time-mark
multicycle in every stage from ``2_floorplan`` to ``6_final`` and its failing case, and the ``ID`` read (0x02, and
the read expecting 0x03 failing).

Against 2.0
-----------

2.0's figures are those of its release run at f9f9160; 2.1's are the recorded run's and the project's checks in
it, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - cells synthesized; placed, with the spares
     - 40,104; 51,216
     - 39,704; 52,088 (972 spare cells)
   * - utilization, placed (floorplan check) and routed
     - 64.8% and 67.4%
     - 65.2% and 67.9%
   * - channels at placement
     - 59.0%, 57.2%, 60.1%
     - 58.5%, 54.6%, 60.7%
   * - global route after the clock tree, edges over the adjusted capacity; short of tracks
     - 1,505; 0
     - 1,605; 0
   * - routed wire, Metal2 / Metal3 / Metal4 / Metal5 / TopMetal1 (mm)
     - 700.9 / 1,050.4 / 732.9 / 792.9 / 119.0; 3,396.0 in all
     - 731.0 / 1,054.4 / 704.2 / 820.4 / 128.6; 3,438.7 in all
   * - wire capacitance at typical
     - 515.7 pF
     - 510.6 pF
   * - power at typical: clock / sequential / combinational / macros / pads (mW, estimates)
     - 10.25 / 29.89 / 13.07 / 7.35 / 1.89; 62.45 in all
     - 9.50 / 30.28 / 13.29 / 7.35 / 1.89; 62.32 in all
   * - power at fast (estimate)
     - 77.73 mW
     - 77.60 mW
   * - setup and hold, every mode and corner
     - +0.345 and +0.077 ns
     - +0.395 and +0.132 ns
   * - insertion, worst flop, slow / typ / fast
     - 2.194 / 1.367 / 0.898 ns
     - 2.207 / 1.391 / 0.936 ns
   * - time-mark register against 1.1, slow / typ / fast
     - +0.055 / +0.045 / +0.042 ns
     - -0.030 / +0.002 / +0.025 ns
   * - drop at 1.25 times, VDD / VSS, typical; fast
     - 3.68 / 3.57 mV; 4.17 / 4.04 mV
     - 3.70 / 3.79 mV; 4.19 / 4.29 mV
   * - worst current density, typical / fast (a Metal1 cell pin)
     - 49.9% / 56.4%
     - 39.0% / 44.2%
   * - GatPoly and Activ over the die (KLayout, drawn and fill layers)
     - 15.91% and 36.16%
     - 15.87% and 36.18%
   * - scan chains, flops; shift cycles
     - 4,041 and 4,040; 4,041 and 4,039
     - 4,041 and 4,040; 4,041 and 4,039; 108 spare flops in no chain
   * - DRC with the extra rules
     - 0 (``--only drc`` at f9f9160)
     - 0 (the recorded run)

The sequential power rises by 0.39 mW with the spare flops' clock pins (0.77 mW) and falls elsewhere; the clock
network falls by 0.74 mW. The worst current density is set by the
strongest cells' Metal1 supply pins in the densest rows, so it follows where placement puts them; at 2.1 it is 44.2%
at fast, against 56.4% at 2.0. Not run: the trial's whole sign-off (see above), and a second routed repair
round, which the level keeps at one.
