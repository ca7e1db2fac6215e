Power grid: maps and sizing
===========================

The project's grid report (``scripts/grid_report.py``, ``make grid-report``) reads sign-off's static IR solution
(node voltages and the current of every grid segment and via) and judges it at 1.25 times the workload's power:
static drop per rail against 2% of 1.2 V (24 mV), and current density of every wire segment, via array and pad
connection against 70% of the technology LEF's DC limits.

Before: the grid of e085a80
---------------------------

Sign-off's ``power`` and ``ir`` checks on the routed layout of e085a80 (60.76 mW for the bench's workload, drop
0.22%), read by the grid report at 1.25 times that power (75.95 mW, about 63 mA a rail):

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - static drop at 1.25 times
     - 2.57 mV of 24 mV
     - 3.30 mV of 24 mV
   * - worst grid segment (Metal1 rail)
     - 19.4% of the limit
     - 28.8%
   * - worst via (TopVia2 at the ring)
     - 3.0%
     - 5.9%
   * - worst Via1 to Via4 in the rail stacks
     - 2.1%
     - 2.4%
   * - worst pad connection (TopMetal2 inside the pad)
     - 24.6% (west pad, 8.3 mA)
     - 26.5% (west pad, 8.9 mA)
   * - worst cell supply pin (Metal1)
     - 32.8%
     - 27.7%

(Percentages are of the 70% limit.) The maps say three things:

- The drop is 11 to 14% of its budget and sits in the datapath, 1,100 to 1,400 um east and 800 to 1,060 um north;
  it comes from the path from the pads through the ring and the top mesh. The Metal1 rails between two stacks
  75 um apart add well under 0.1 mV.
- The stacks from the Metal1 rails up to TopMetal1 were 10 um wide (24 cuts on each of Via1 to Via4, 11 on TopVia1)
  at every crossing of a rail with a TopMetal1 stripe, and carried under 3% of their limit. Each took about 20
  vertical tracks of Metal2 and Metal4 on every row under the stripe, which is where global routing was short:
  its busiest gcells were on Metal2 in the datapath.
- The six supply pairs carry 5.6 to 8.9 mA each. The west pads, beside the sample buffer and the datapath, carry
  the most; the north-east second pair the least. All are under 27% of the pad connection's limit.

After: six cuts a layer in the rail stacks
------------------------------------------

``flow/floorplan/pdn.tcl`` now limits the stacks to six cuts a layer (``-max_columns 6``). The ring, the
TopMetal1 and TopMetal2 stripes (10 um at 75 um for each net) and the Metal5 straps over the memories are kept:
the top mesh carries the drop that matters, and TopMetal1 and TopMetal2 need its metal for their minimum density
(25%; 41.7% and 32.6% on the filled GDS of e085a80). The six supply pairs stay where they are: the pad order
is part of the interface, and the least-loaded pair carries 64% of the most-loaded pair's current, with every pad
far inside its limit.

Global route of the same netlist (``make grt``, same placement settings):

.. list-table::
   :header-rows: 1

   * - figure
     - 10 um stacks (e085a80)
     - 6-cut stacks
   * - Metal2 capacity
     - 364,174
     - 421,897 (+16%)
   * - Metal4 capacity
     - 779,985
     - 902,239 (+16%)
   * - total congestion (gcell edges over the adjusted capacity)
     - 64
     - 4
   * - global route wire length
     - 4,131,993 um
     - 4,007,412 um
   * - detailed route wire length / vias
     - 3,126,910 um / 401,879
     - 3,069,459 um / 382,924

Sign-off's ``ir`` check on the first layout with the narrower stacks (power 60.46 mW, run ``signoff-grid``) gave
0.26% (3.15 mV), and the grid report at 1.25 times:

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - static drop at 1.25 times
     - 3.35 mV of 24 mV
     - 3.94 mV of 24 mV
   * - worst Via1 to Via4 in the rail stacks
     - 4.6%
     - under 6%
   * - worst pad connection
     - 24.5%
     - 26.4%

The drop rose by 0.6 to 0.8 mV and stays under a sixth of the budget. That layout missed shift-mode hold at the
JTAG inputs by 0.27 ns (tms into the TAP state register), since in test mode the TAP is clocked through
core_clk's whole tree; the clock-tree stage now repairs hold in shift mode too (``flow/cts/repair.tcl``), and
the figures of the final layout are in ``runs/signoff.csv`` and the README.

Final layout (``make signoff`` at 221daba, 59.52 mW, judged at 74.40 mW; the layout of 0ee9389 read 3.43 and
3.94 mV at 75.37 mW):

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - static drop at 1.25 times
     - 3.09 mV of 24 mV
     - 4.09 mV of 24 mV
   * - worst grid segment (Metal1 rail)
     - 24.3%
     - 23.8%
   * - worst via
     - 3.5% (Via1 to Via4 of a 6-cut stack)
     - 5.9% (TopVia2 at the ring)
   * - worst pad connection
     - 24.7% (west pad, 8.3 mA)
     - 26.4% (west pad, 8.9 mA)
   * - worst cell supply pin
     - 28.4%
     - 32.8%

On the layout of e085a80 the solver joined the TopVia2 array where each west and east VDD pad strap crosses the
ring to a strap node 2.4 um outside the array, and the grid report stopped there. It now gives such a connection
to the nearest via of its cut layer within 10 um and lists it: two on that layout, none on the final one.
