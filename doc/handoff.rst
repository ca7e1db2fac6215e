Hand-off notes
==============

``corr_chip`` is handed to chip integration as a whole die: a sealed and filled GDS of 2,536 um square with 52 pads,
ready for packaging. These notes list the views, the pad order, the supply grid as built and the reports that go
with them. The figures of the sections up to Release 1.1 come from the release run of release 1.0, ``make signoff``
with the release bars from a clean checkout of commit 2b817c2, which ended in SIGNOFF PASS (run record "Release 1.0 run").
Release 1.1, below, adds a register by an ECO on that layout and keeps all else.

Views
-----

``make signoff`` rebuilds the layout from a clean build folder, runs sign-off and the project's checks, and ends
with ``make handoff``, which collects the views in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - built by
     - source
   * - layout with seal ring and fill
     - ``corr_chip.gds``
     - ``make gds``
     - the GDS that sign-off's DRC and LVS read
   * - placement and routing
     - ``corr_chip.def``
     - ``make route``
     - the routed database
   * - netlist
     - ``corr_chip.v``
     - ``make route``
     - the routed database, without supply pins
   * - parasitics
     - ``corr_chip_CORNER.spef``, slow, typical and fast
     - the sign-off command
     - sign-off's extraction of each corner
   * - abstract
     - ``corr_chip.lef``
     - ``make handoff``
     - the routed database, every used layer blocked over the die
   * - constraints
     - ``corr_chip_func.sdc``, ``corr_chip_shift.sdc``, ``corr_chip_mbist.sdc``
     - ``make handoff``
     - the mode constraints, with the port derates and input transitions
   * - pad order
     - ``pad_order.csv``; the table below
     - ``make pad-order``
     - the routed DEF, by ``scripts/pad_order.py``
   * - grid reports at 1.25 times peak
     - ``reports/grid.rpt``, ``reports/grid_fast.rpt``, ``reports/power_fast.rpt``
     - ``make grid-report grid-report-fast``
     - sign-off's IR solution and the fast corner's power
   * - BIST on the netlist
     - ``reports/bist_netlist.log``, ``reports/bist_stuck.log``
     - ``make bist-netlist bist-stuck``
     - sign-off's final netlist

No Liberty model of the chip is handed off. A packaged chip needs none, and the one that the router writes leaves
out path exceptions given with ``-through`` or ``-to``, so it would time the time-mark input and the crossings
wrongly.

Pad order
---------

The table is written from the routed DEF by ``make pad-order``, and sign-off checks that the copy here equals the
one just built. Positions are the pad cell's origin, measured along its edge from the edge's first corner in the
counter-clockwise order. The die is 2,536 um square, the pads stand on a 90 um pitch, and a bond pad of 70 um sits
outside each one.

.. include:: pad_order.rst

Supply grid
-----------

Six VDD and six VSS pads feed the core: one pair mid-edge on each side, a second pair on the north edge (east
quarter) and a second on the south edge beside the clock pad. Three IOVDD and IOVSS pairs, on the west, east and
north edges, feed the pad ring, whose IO rails run all the way round. As built, the core grid is:

* a core ring of 10 um on TopMetal1 and TopMetal2 for each net, VSS inside 4 um from the core and VDD outside it.
  The rings stand 5 um apart at 2.2 (VSS's TopMetal2 sides 1 um nearer the core) and at 3.0 (VDD's ring 1 um
  further out), and 4 um apart at 1.0, 1.1 and 2.1, where on the TopMetal2 sides (south and north) that is under
  the kit's 5 um beside a line wider than 5 um (TM2.bR), a known miss of those releases;
* a 20 um strap from each core supply pad's pin to the ring, with TopVia2 arrays where it crosses the ring on the
  other layer;
* a top mesh of 10 um straps at 75 um pitch for each net, TopMetal1 vertical and TopMetal2 horizontal, with a
  TopVia2 array at every crossing;
* Metal1 followpins on every standard-cell row, joined to the TopMetal1 straps by via stacks of up to six cuts a
  layer (Via1 to TopVia1);
* over each of the nine SRAMs, Metal5 straps 3 um wide at 20 um pitch across the macro's ``VDD!``,
  ``VDDARRAY!`` and ``VSS!`` stripes on Metal4, joined down to them and up to the TopMetal1 straps.

The design notes (section Power grid) derive the sizes, and the run record "Power grid: maps and sizing" shows how the maps set them.

IR drop and current density
---------------------------

Sign-off solves the static drop with the pads as the only sources, at the typical corner (typ_1p20V_25C), with the
activity of the workload run (16 channels, every tap, results streaming) simulated without cell delays, so glitch
power is left out. The figures are therefore estimates. ``make grid-report`` scales that solution to 1.25 times the
workload's power and judges the drop (2% of the supply) and the current density (70% of the technology LEF's DC
limits) of every grid segment, via, pad connection and cell supply pin. ``make grid-report-fast`` does the same at
1.25 times the workload's power at the fast corner, computed from the same activity on the fast extraction
(``make power-fast``), on its 1.32 V supply.

.. list-table::
   :header-rows: 1

   * - basis
     - workload power
     - judged at
     - drop VDD / VSS
     - worst current density, share of the 70% limit
   * - typical corner
     - 59.52 mW
     - 74.40 mW
     - 3.09 / 4.09 mV of 24 mV
     - 32.8% (a Metal1 cell supply pin), pads 26.4%
   * - fast corner, 1.32 V
     - 74.48 mW
     - 93.10 mW
     - 3.51 / 4.65 mV of 26.4 mV
     - 37.3% (a Metal1 cell supply pin), pads 30.0%

The fast corner draws more, so it is the peak. Nothing is over its limit at either.

BIST on the netlist
-------------------

``make bist-netlist`` simulates sign-off's final netlist (the routed layout written as Verilog) in Verilator, with
cell models from the kit's Liberty and the kit's behavioural SRAM models. The bench resets the chip, starts March
C- on all nine macros through JTAG (MBIST_CTRL, both ports of each sample-buffer memory), polls MBIST_STATUS and
checks IDCODE, done, pass and the failing-macro mask. It passes with no failing macro. ``make bist-stuck`` runs the
same bench with the model of accumulator memory ACC3 replaced by one whose read bit 17 is stuck at 0: BIST then
fails and names ACC3 alone. Sign-off also plants that stuck bit in a copy of the project (``[[fault]]``), and
``make bist-netlist`` must fail there.

Scan
----

Every flop is a scan flop, stitched by placement into two chains of 4,028 flops: ``scan_in[0]`` to ``scan_out[0]``
shifts in 4,028 cycles and ``scan_in[1]`` to ``scan_out[1]`` in 4,027, since a falling-edge flop behind a
rising-edge one adds no cycle. Eight lockup latches sit where a chain passes between six clock trees. Each chain ends
on a ``core_clk`` flop with a reset, and no synchronizer's first stage feeds a lockup latch. ``make scan-shift``
shifts random patterns through both chains of sign-off's final netlist with 0 mismatches, and fails on a copy with
two scan inputs swapped.

The shift constraints assume this tester timing: ``core_clk`` at 25 MHz (40 ns), ``test_mode`` and ``rst_n`` held
at 1, ``scan_in`` changed between 5 ns and 10 ns after a rising edge (so 5 ns of hold), ``scan_en`` changed up to
10 ns after a rising edge, ``scan_out`` and the other outputs launched on the rising edge strobed from 10 ns after
it, and ``tdo`` and ``res_clk``, which change at the falling edge, strobed from 30 ns after the rising edge. The
interface page (section Test access) states the same. Release 3.0 is signed off against that window (an output
delay of 30 ns on the outputs launched on the rising edge). Releases 1.0 to 2.2 were signed off with an output
delay of 10 ns on every output, which lets one settle as late as 30 ns after the edge.

Clock insertion and the time mark
---------------------------------

Insertion is measured from the ``core_clk`` pad to every flop and SRAM clock pin on sign-off's extraction of each
corner (``make insertion insertion-corners``).

.. list-table::
   :header-rows: 1

   * - corner
     - worst flop
     - SRAMs
     - time-mark register
   * - slow_1p08V_125C
     - 2.188 ns
     - 1.903 to 2.073 ns
     - 2.004 ns
   * - typ_1p20V_25C
     - 1.358 ns
     - 1.194 to 1.296 ns
     - 1.248 ns
   * - fast_1p32V_m40C
     - 0.880 ns
     - 0.785 to 0.847 ns
     - 0.808 ns

The four chips of a station latch a time mark on their own ``core_clk`` edge, at the clock pin of the mark
register. Two chips at opposite corners therefore latch it 1.196 ns apart, which is 0.359 m of range
at the speed of light (0.2998 m/ns). Chips on one board at one temperature and supply lie far closer, and between
the typical and the fast corner the spread is 0.440 ns (0.132 m).

Release 1.1
-----------

Release 1.1 is the same die with ``METRIC_FLOOR`` added (interface page, ``ID`` version 0x02), made as an ECO on
the routed 1.0 layout. Ports, pad order, outline, pads, grid and every 1.0 cell's place are unchanged, which
sign-off's frozen check confirms against the 1.0 routed DEF, so a package or board made for 1.0 takes 1.1 as it is.
A customer takes release 1.1: it does everything 1.0 does, and with the floor at its reset value of 0 its records
are those of 1.0.

``make signoff`` builds 1.0 and then the ECO, signs off both, and collects the ECO's views in ``build/handoff-eco1``
with the same files and names as above. The ECO's layout comes from ``make eco`` (``flow/eco/``), not from the
flow's stages. Its figures come from the ECO's recorded run (run record "Release 1.1 ECO: the prompt floor on the routed 1.0 layout").

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
   * - cells added, moved, removed
     - 296, 0, 0
   * - setup and hold, every mode and corner
     - +0.008 ns and +0.098 ns
   * - insertion, worst flop, slow / typ / fast
     - 2.546 / 1.606 / 1.060 ns (the floor register)
   * - insertion, time-mark register, slow / typ / fast
     - 2.008 / 1.250 / 0.809 ns
   * - static drop at 1.25 times, typical (59.57 mW) and fast (74.54 mW)
     - 3.09 / 4.09 mV of 24 mV and 3.52 / 4.65 mV of 26.4 mV
   * - worst current density, typical and fast
     - 33.5% and 38.1% of the limit
   * - scan chains
     - 4,040 and 4,041 flops, 4,040 shift cycles each, 0 mismatches
   * - BIST on the final netlist
     - pass; with the stuck bit, ACC3 named

The time-mark latch spread between chips at opposite corners is 2.008 - 0.809 = 1.199 ns (0.359 m), as in 1.0. The
tester timing of scan is unchanged, and the chain lengths are those above, as the ECO's chain report gives them.

Release 2.0, the compact die
----------------------------

Release 2.0 (``corr_chip_compact`` at commit f9f9160, which rebuilds it; release 2.1 below replaces it at that
level) is release 1.1's function, register map and pads on a smaller die: a sealed and
filled GDS of 2,326 um square (5,410,276 um2, 15.9% less than 1.x), laid out anew by the flow on a 1,606 um core at
65% utilization. Its ports, pad cells, edges and the order of the pads along each edge are those of 1.x, at the same
90 um pitch; the positions along each edge differ, since the edges are 210 um shorter. A package or board made for
the 1.x die needs a new bond diagram for it; a station may mix 1.1 and 2.0 chips on one time mark.

``make signoff`` builds it after 1.1 and collects its views in ``build/handoff-compact``, with the same files and
names as above. Its layout comes from the flow's stages in ``build/compact`` (``make route gds
LEVEL=corr_chip_compact``), from the patched RTL and its synthesis, which the ECO level's sign-off also reads.

Pad places
~~~~~~~~~~

.. include:: pad_order_compact.rst

Figures
~~~~~~~

From the compact level's recorded run on the layout of commit 9959644 (run record "Release 2.0: the
compact die", rows ``corr_chip_compact`` of ``runs/signoff.csv``); the release run of release 2.0 (commit f9f9160,
run record "Release 1.0 run", section Release 2.0) rebuilt the same routed DEF, matched every recorded figure and
ended in SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
   * - die, core
     - 2,326 um square; 1,606 um square core
   * - utilization, placed (before the clock tree) and routed
     - 64.8% and 67.4%
   * - setup and hold, every mode and corner
     - +0.345 ns and +0.077 ns
   * - insertion, worst flop, slow / typ / fast
     - 2.194 / 1.367 / 0.898 ns
   * - insertion, time-mark register, slow / typ / fast
     - 2.063 / 1.295 / 0.851 ns, within 0.055 ns of 1.1's 2.008 / 1.250 / 0.809 ns
   * - workload power, typical and fast (estimates)
     - 62.45 and 77.73 mW
   * - static drop at 1.25 times, typical and fast
     - 3.68 / 3.57 mV of 24 mV and 4.17 / 4.04 mV of 26.4 mV
   * - worst current density, typical and fast
     - 49.9% and 56.4% of the limit (a Metal1 cell supply pin); pad connections 34.9% and 39.5%
   * - scan chains
     - 4,041 and 4,040 flops, 4,041 and 4,039 shift cycles, 0 mismatches
   * - BIST on the final netlist
     - pass; with the stuck bit, ACC3 named

The time-mark latch spread between chips at opposite corners is 2.063 - 0.851 = 1.212 ns on the compact die, and
a compact chip latches the mark within 0.055 ns (1.7 cm of range) of a 1.1 chip at the same corner. The scan
tester timing is unchanged; the chain lengths are those above.

Release 2.1, the compact die ready for metal-only changes
---------------------------------------------------------

Release 2.1 replaces 2.0 at ``corr_chip_compact``: the same outline, pads, pad places, views and function, laid out
anew with spare-cell clusters and with the ``ID`` version (still 0x02) set in metal. A package or board made for 2.0
takes it unchanged. ``make signoff`` builds it after 1.1 and collects its views in ``build/handoff-compact``, with
two more files: ``spare_cells.txt`` (each spare cell's name, cell, and lower-left corner in um) and
``version_cells.txt`` (the version field's sixteen tie cells, with their places and orientations).

Spare cells
~~~~~~~~~~~

54 clusters stand on a staggered grid over every row region, the accumulator channels and the rows below the column
included; every placed cell lies within 152 um of a cluster's centre. Each cluster ``spare_NN`` holds, in two rows:

.. list-table::
   :header-rows: 1

   * - cell
     - in each cluster
     - on the die
   * - ``inv_1``, ``inv_4``, ``buf_1``, ``buf_4``
     - 1 each
     - 54 each
   * - ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``
     - 1 each
     - 54 each
   * - ``dfrbp_1``, clocked by the core tree, reset tied inactive, outside the scan chains
     - 2
     - 108
   * - ``tielo`` (nets ``spare_NN_lo_a``, ``_lo_b``), ``tiehi`` (``spare_NN_hi_a``, ``_hi_b``)
     - 2 each
     - 108 each

Every input is on one of its cluster's tie nets, and every output is open. A metal fix takes a spare cell by
cutting its inputs from the tie net, joining them to the nets it needs and joining its output to the load, all in
metal and vias. A spare flop already has its clock from a leaf of the ungated core tree; its ``RESET_B`` can be
moved from ``spare_NN_hi_a`` to a reset net, and its ``D`` from ``spare_NN_lo_b``. The cells are fixed in the
database, so a metal-only change must keep them, and every other cell, where they stand.

Version field
~~~~~~~~~~~~~

``ID`` [15:8] comes from ``u_core.u_config.u_version.u_bit0`` to ``u_bit7``, each with a partner
``u_bitN_partner`` of the other value that abuts it in the same row (``version_cells.txt``). The pairs stand near
(750, 1,500) um to (880, 1,500) um, north-west of the core's centre, beside the register read multiplexer. To change
a bit, its net moves from ``u_bitN``'s output to the partner's: a Metal1 or Metal2 edit and its vias.

A metal-only change
~~~~~~~~~~~~~~~~~~~

The steps, as the trial (``make version-trial``, design notes section "Trial metal-only change") runs them on the
routed database:

#. Start from the signed-off routed database, and change the connections only: cut the spare cells' ties and join
   the nets, and move each version bit that the revision sets.
#. Destroy the wires of every net whose connections changed, and route those nets again: incremental global route,
   then detailed routing. Check the antenna rules on the new wires.
#. Write the DEF, netlist and stream through the flow's final report and GDS steps, and draw the fill again.
#. Run the sign-off command's frozen check against the signed-off DEF with ports, pins, pin order, outline,
   placement, base layers and clock tree kept, and read ``ID`` on the new netlist. Then run the whole sign-off.

The trial of bit 0 (0x02 to 0x03) passed its frozen check with no cell added, moved, removed or resized and one net
rerouted, and its netlist reads 0x03.

Figures
~~~~~~~

From the compact level's recorded run on the layout of commit 32de287 (run record "Release 2.1: spare cells and the
version set in metal", rows ``corr_chip_compact`` of ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
   * - die, core
     - 2,326 um square; 1,606 um square core
   * - utilization, placed (before the clock tree) and routed
     - 65.2% and 67.9%, the spares included
   * - setup and hold, every mode and corner
     - +0.395 ns and +0.132 ns
   * - insertion, worst flop, slow / typ / fast
     - 2.207 / 1.391 / 0.936 ns
   * - insertion, time-mark register, slow / typ / fast
     - 1.978 / 1.252 / 0.834 ns, within 0.030 ns of 1.1's 2.008 / 1.250 / 0.809 ns
   * - workload power, typical and fast (estimates)
     - 62.32 and 77.60 mW
   * - static drop at 1.25 times, typical and fast
     - 3.70 / 3.79 mV of 24 mV and 4.19 / 4.29 mV of 26.4 mV
   * - worst current density, typical and fast
     - 39.0% and 44.2% of the limit (a Metal1 cell supply pin); pad connections 34.8% and 39.4%
   * - scan chains
     - 4,041 and 4,040 flops, 4,041 and 4,039 shift cycles, 0 mismatches; the spare flops are in no chain
   * - BIST on the final netlist; ``ID``
     - pass; with the stuck bit, ACC3 named; reads 0x4D43020C

The time-mark latch spread between chips at opposite corners is 1.978 - 0.834 = 1.144 ns on the 2.1 die, and a 2.1
chip latches the mark within 0.030 ns (0.9 cm of range) of a 1.1 chip at the same corner.

Release 2.2, the floor bit in metal
-----------------------------------

Release 2.2 is a metal-only revision of 2.1 at the level ``corr_chip_compact_eco1``: the same base layers, outline,
pads, pad places and cells, with the floor bit in the records' flags and ``ID`` version 0x03 (interface page,
section Metrics), and the VSS ring's TopMetal2 sides 1 um nearer the core, 5 um from the VDD ring (section Supply
grid). A package or board made for 2.0 or 2.1 takes it unchanged, and it is the die for new builds.
``make signoff`` builds it after 2.1 and collects its views in ``build/handoff-compact_eco1``, with
``spare_cells.txt`` (2.1's list) and ``spare_cells_taken.txt`` (the cells that 2.2 uses).

Spares taken and left
~~~~~~~~~~~~~~~~~~~~~

The change list (``metal/changes.txt``) takes three cells of cluster 29, which stands at about (1,620, 1,680) um
beside the dump's flags register, and moves version bit 0 to its partner:

.. list-table::
   :header-rows: 1

   * - cell
     - now
   * - ``spare_29_flop_a`` (``dfrbp_1``)
     - floor bit register, ``D`` from the mux, ``Q`` to the mux and the OR gate
   * - ``spare_29_mux2`` (``mux2_1``)
     - floor bit load, selected by the flags clock gate's enable
   * - ``spare_29_or2`` (``or2_1``)
     - flags word bit 15, ``flags_q[15]`` or the floor bit
   * - ``u_core.u_config.u_version.u_bit0_partner`` (``tiehi``)
     - drives version bit 0; ``u_bit0`` (``tielo``) is now the idle partner

Left for later changes are 53 clusters whole and cluster 29 without its first flop, its mux and its OR gate: 107
``dfrbp_1``, 53 each of ``mux2_1`` and ``or2_1``, and 54 of every other gate, with all 216 tie cells. Version bits 1
to 7 keep their pairs as 2.1 has them, and bit 0 can move back to ``u_bit0``.

The next metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The steps, as ``make metal-eco`` runs them for 2.2:

#. Write the change list: for each function, the spare of the nearest cluster that has it (``take``), the new nets
   (``net``) and every pin that moves (``connect``), and the version bits that move (``swap``). Keep every input of a
   taken cell on a net; a pin left unused stays on its tie.
#. Apply it to the signed-off routed database and destroy the wires of every net whose pins changed, the tie nets
   that lose inputs included (``flow/eco/metal_apply.tcl``).
#. In a scratch session from that DEF, hold every other net as special wiring and route the changed nets alone
   (``flow/eco/metal_route.tcl``). Mend an antenna violation by a layer change, never by a diode.
#. Splice the new wires into the patched DEF, move the VSS ring's TopMetal2 sides 1 um toward the core with their
   vias, port shapes and pad strap ends (``scripts/ring_space.py``; a change made from 2.2's database has them
   moved already and leaves this step out), read it as the database, and write DEF, netlist and stream through
   the flow's final report and GDS steps. Copy the base-layer fill of the signed-off GDS and draw the metal fill
   again; the seal ring stays.
#. Run the sign-off command with its frozen check against the signed-off routed DEF (ports, pins, pin order,
   outline, placement, base layers and clock tree kept, no exception), goals holding the cell figures at 0 and the
   rerouted nets to the change list's, and equivalence against the synthesis of the patched RTL. Then the project's
   checks at the new level, with the insertion compared sink by sink against the start level.

Figures
~~~~~~~

From the level's recorded run within the release run at commit 423d573, routed DEF f4784133 (run record "Release
2.2: the floor bit in metal", rows ``corr_chip_compact_eco1`` of ``runs/signoff.csv``). Every figure not listed is
2.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
   * - frozen against the 2.1 routed DEF
     - ports, pins, pin order, outline, placement, base layers and clock tree unchanged; no cell added, moved,
       removed or resized; 10 nets rerouted (the change list's nine and VSS)
   * - TopMetal2 space between the VDD and VSS rings
     - 5.0 um (2.1: 4.0 um); no gap under the kit's 5 um beside a wide line (``make wide-space``)
   * - setup and hold, every mode and corner
     - +0.395 ns and +0.132 ns; through the new cells +2.998 ns (slow) and +0.168 ns (fast)
   * - insertion, worst flop and time-mark register, slow / typ / fast
     - 2.207 / 1.391 / 0.936 ns and 1.978 / 1.252 / 0.834 ns, as 2.1; 106 sinks up to 12.5 ps later at slow
   * - workload power, drop and current density
     - 62.32 mW (estimate); 3.70 / 3.79 mV typical, 4.19 / 4.29 mV fast; 39.0% of the limit, pads 34.9%
   * - scan chains; BIST; ``ID``
     - 2.1's, 0 mismatches, the floor register in none; pass, ACC3 named when stuck; 0x4D43030C

Release 3.0, the gated compact die
----------------------------------

Release 3.0 is a base-layer revision of the compact die at the level ``corr_chip_compact_lp``: 2.2's registers,
records, ports and ``ID`` (0x03) on the same outline, pads and pad order, laid out anew with clock gates on the
register groups that idle and with the five defects of section "Defects of releases 1.0 to 2.2" mended. A package or
board made for 2.x takes it unchanged. ``make signoff`` builds it
after 2.2 and collects its views in ``build/handoff-compact_lp``, with ``spare_cells.txt``.

Spare cells and their clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout has 55 spare clusters, one more than 2.1, since the wider cluster needs one more to keep every row within
reach. Each cluster has 2.1's cells, and its two flops now take their clock from a spare clock gate of their own
(``spare_NN_clock_gate``, ``slgcp_1``). The gate's enable is tied low by ``spare_NN_tielo_gate``, with a tie-hi
partner ``spare_NN_tiehi_gate`` beside it, as the version bits have theirs. Its test enable is ``scan_en``, so the
flops are clocked in shift and stopped in functional use.

A metal-only change that takes a spare flop adds one step to those of release 2.2 (section "The next metal-only
change" above): move the cluster's gate enable from ``spare_NN_tielo_gate`` to ``spare_NN_tiehi_gate`` in the same
change list, so that the flop is clocked. The floorplan check (``--taken``) then accepts the enable on the tie-hi,
and only where a flop of that cluster is listed as taken.

Figures
~~~~~~~

From the level's sign-off and recorded runs at 21fc5c0 and its project checks, routed DEF 5fc467dd (run record
"Release 1.0 run", section Release 3.0 at 21fc5c0; rows ``corr_chip_compact_lp`` of ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
   * - workload power at typical (estimate)
     - 47.49 mW (2.2: 62.32 mW)
   * - setup and hold, every mode and corner
     - +0.356 ns (a carrier NCO path) and +0.128 ns (an input of the sample buffer's upper memory)
   * - shift outputs launched on the rising edge, output delay 30 ns
     - +1.550 ns (``res_data[0]``, slow)
   * - insertion, worst, slow; time-mark register
     - 2.294 ns; 2.021 / 1.256 / 0.821 ns at slow / typ / fast, within 0.1 ns of 1.1's, behind one added buf_2
   * - drop and current density at 1.25 times (estimates)
     - 2.77 / 2.77 mV typical, 3.13 / 3.12 mV fast; 36.3% of the limit at typical, 41.0% at fast
   * - core ring
     - VDD and VSS rings 5 um apart; no TopMetal2 gap under 5 um beside a wide line
   * - placement utilization
     - 69.7% (the second time-mark record store is about 115,000 um2 of cells)
   * - scan chains; BIST; ``ID``
     - 4,751 and 4,750 flops, 0 mismatches; pass, ACC3 named when stuck; 0x4D43030C

The 3.0 layout has no cell from the routed ECO stage.

Defects of releases 1.0 to 2.2
------------------------------

Releases 1.0 to 2.2 depart from the interface page in five cases, all in RTL that every release takes from 1.0.
They stay as built. Release 3.0 mends each at its cause, and the 3.0 bench has a run for each that fails on the RTL
without the mend (``make lp-defects lp-defects-before``).

.. list-table::
   :header-rows: 1

   * - defect
     - input that shows it
     - what comes out
     - 3.0 run
   * - a channel set up afresh while its last record waits overwrites that record
     - the channel disabled, its four words written with ``first_block`` set and the record's bank, and enabled
       again, before the dump has read the record
     - the waiting record keeps its header but carries the new integration's sums
     - ``rebank_pending``
   * - an ``AID_GAIN`` write meeting a block gives that block a gain of mixed digits
     - a write to ``AID_GAIN`` while blocks run with aiding on
     - the code advances by the rate of a gain made of the new upper digits and the old lower ones, and the error
       stays in the code phase
     - ``aid_gain_write``
   * - ``CONTROL[1]`` during a write-back leaves a channel's words from two blocks
     - datapath reset set while blocks run
     - one channel's word 0 from the block just processed and words 1 to 3 from the block before
     - ``reset_writeback``
   * - a disable just after a channel's state fetch starts a new integration
     - a ``CHANNEL_ENABLE`` write that takes effect in the five cycles between the state prefetch and the load of
       word 3
     - the block replaces the running bank's accumulators as the first block of a new integration
     - ``disable_at_fetch``
   * - a mark captured while the previous mark's record is leaving is dropped
     - a mark after the previous mark record's first nibble has left, before its last
     - the mark is dropped and sets the mark dropped flag
     - ``mark_while_sending``

In shift mode the sign-off of releases 1.0 to 2.2 held the outputs launched on the rising edge to an output delay of
10 ns, which lets them settle up to 30 ns after the edge, later than the tester's strobe at 10 ns (section Scan).
Release 3.0 is signed off against the strobe.

Known weaknesses and open items
-------------------------------

The README lists them, and at this release they are:

* Five mutants survive the sign-off draw, each argued in the design review (section Surviving mutants): the BIST
  command echo on SBUF1, bit 26 of the mark's cycle count, the ``scan_en`` pad and a clock gate's test enable stuck
  at 0, and an inverted record start at 12 taps.
* The setup margin of 1.x is thin: +0.035 ns on ``rst_n`` into the TAP's reset synchronizer, a long buffered net
  within a 7.405 ns bound, and +0.008 ns in release 1.1. The compact die gives the synchronizers a branch of their
  own and keeps more than 2 ns there.
* In release 1.1 the floor register's clock arrives 0.495 ns after the mean of the port registers, 5 ps inside the
  0.5 ns rule.
* The routed hold repair runs one round, since a second round stopped the layout tool with an internal error on an
  earlier 1.x layout and again on the compact layout.
* The multicycle path of the time mark rests on the RTL and bench assertions named beside it in the constraints, not
  on a formal proof.
* At release 2.1, 26 pins are over 80% of their slew limit on the routed wires (the worst at 2.30 ns of 2.51), since
  the margins act on the global route's parasitics; none is over the limit.
* The 2.1 trial metal-only change ran the frozen and routing checks and the ``ID`` read, not a whole sign-off.
* The power, drop and current density are estimates from activity without cell delays.
* At release 2.2 the floor register and its mux are not reached by scan, and the floor register holds an unknown
  value in capture, which patterns that capture ``word_q[15]`` through the flags field must mask. The sign-off
  mutant draw over the 2.2 sources meets its bar exactly (26 of 30), with the sample buffer's memory simulated by a
  model that flags port collisions. 106 clock sinks arrive up to 12.5 ps later than at 2.1 at the slow corner.
* The check of a floor write that meets a dump (``+test=max_rate``) was timed to land inside one channel's metric
  steps by trying write times. Should the dump timing move, the run still passes with either outcome, but it no
  longer shows that one record takes one value for all its flags.
* At release 3.0 the lock-step comparison with 2.2 is a simulation over the bench's 12 runs, not a proof. The
  mends' runs are the project's own and not among the sign-off bench's 12. Placement utilization is 69.7%, above
  the 64% to 66% that 3.0 was planned at, because of the second time-mark record store, and Metal2 reaches its
  minimum densities only with fill shaped from the free area.
