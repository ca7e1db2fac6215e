Placement: worst paths and the RTL fixes they called for
========================================================

The flow was run through global and detailed placement at the slow corner (1.08 V, 125 C) with scan flops, clock
gates, 5% derates and 3% setup uncertainty, ideal clocks and no timing repair, on a 1,700 um core. Each run below
read the worst paths of ``core_clk`` and fixed the cause in the RTL. The figures come from the flow's placement
report (``build/flow/place/timing.rpt``).

.. list-table::
   :header-rows: 1

   * - RTL commit
     - core_clk WNS
     - worst core_clk path
     - fix in the next commit
   * - 87de16c
     - -1.43 ns
     - pre-sum first-word select, fanned out to every tap through a 2.3 ns buffer tree, ahead of the 14-bit adders
     - clear the running sums as each total leaves (af91a5b)
   * - 87de16c
     - -1.23 ns
     - strip word select decoded ahead of the 24-bit accumulator add
     - pick the next word a cycle ahead (af91a5b)
   * - af91a5b
     - -0.72 ns
     - metric multiply: eight-way select of the fraction bit ahead of the 24-bit add
     - shift the fractions out of registers (e9bd610)
   * - e9bd610
     - -1.52 ns
     - strip pin registers across the column, six-way read select and 24-bit negation
     - register the tap before its magnitude (a4c38b6)
   * - a4c38b6
     - -0.60 ns
     - three-input add of each lane's code position
     - form three, five and seven times the rate once per slot (7245d66)
   * - 7245d66
     - -0.79 ns
     - one gate driving the clear of all 364 running-sum bits, merged by synthesis from two high-fanout terms
     - one registered clear per tap (f933a90)
   * - f933a90
     - -0.75 ns
     - dump pending mask: unsized inv_1 and nand3_1 gates driving 0.1 pF with 1.4 ns slews
     - none in the RTL: a sizing job for timing repair

Lines from the report of the last run (commit f933a90)::

    slow WNS -2.147 ns, TNS -191.779 ns, hold -0.626 ns
    u_core.g_strip[5].u_strip.step_q[1]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)    6.97    9.11   -2.15 (VIOLATED)
    u_core.u_dump.pending_q[7]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.81    7.55   -0.75 (VIOLATED)

The last paths are no longer long in logic. They are weak cells on loaded nets, which the placement stage leaves
unsized because the flow repairs timing only after the clock tree. The reset-recovery figure is the ``rst_n``
release, timed as a synchronous input with 4 ns of input delay. With ideal clocks the 2,000 reset pins across the
die cannot be reached in the 2.9 ns that remain, and the repair step had built the reset net as a chain of about 20
buffers. The clock insertion (about 3 ns) is credited to that check once the tree stands, and the reset net gets a
balanced tree of its own in the next stage. Hold (-0.63 ns) is on the SRAM data inputs before hold repair.

So placed timing is not yet within 5% of the period (-0.37 ns) on this measure. What is open is sizing and the reset
tree, which the clock-tree stage and its repair take up.

Accumulator channels
--------------------

The review asked for the density and congestion of the three 170 um channels between the facing accumulator pairs.

.. list-table::
   :header-rows: 1

   * - channel
     - strips
     - cells
     - density
   * - 0
     - 0, 1
     - 2,453
     - 51.7%
   * - 1
     - 2, 3
     - 2,443
     - 46.3%
   * - 2
     - 4, 5
     - 2,584
     - 52.4%

All three stay under the 70% at which the entry registers and adders would move west of the column. The global
router's estimate at placement found 23 to 38 gcell edges over capacity in each channel against 2,622 in the whole
design, with free tracks left on every layer.

Design as placed: 45,697 cells, 858,532 um2 of standard cells, utilization 57% of the 1,700 um core with the macros.
At 50% the core is about 1,816 um on a side, which the next stage takes.

.. image:: corr_chip_placed.png
   :width: 400
