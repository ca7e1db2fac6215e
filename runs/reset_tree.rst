Reset and scan-enable trees
===========================

The release of ``rst_n`` is timed into ``core_clk`` as a synchronous input (4 ns input delay, recovery and
removal). After placement the worst setup end was a recovery check at the end of a 36-level chain that synthesis
and the placer's repair had made from the north pad::

    u_core.g_strip_collar[0].u_collar.address_q[7]$_DFF_PN0_/RESET_B    6.93    9.61   -2.68 (VIOLATED)

The input delay counts from the registers' mean clock arrival, so the clock insertion is credited on both sides
and does not close this. About 2.6 ns are left from the pad to the farthest of the 997 reset pins.

First try. A tree built before the repair of slew and load: recursive halving of the loads while more than 64
remain, groups of eight below, a buffer at the load nearest each group's middle. The repair then cut every long
net of it again for crosstalk at the reset pins, and the worst arrival grew to 8.62 ns.

Fix. The tree is built after that repair (``flow/place/port_trees.tcl``, in the resize step), with repeaters so
that no wire of it is longer than 400 um, and its nets are kept from later repairs. The last nets, into the
registers, are freed again behind the clock tree, so that hold repair can pad them for removal. ``scan_en`` gets
the same tree: the clock-tree stage's setup repair had taken out the buffers of its net, which the functional
constraints hold at 0, and left 85 loads on the pad.

.. list-table::
   :header-rows: 1

   * - stage
     - rst_n tree
     - worst recovery arrival, ideal clocks
     - slack
   * - placement, stock repair
     - 36 levels, 209 buffers
     - 9.61 ns
     - -2.68 ns
   * - tree before the repair
     - 202 buffers, chained again
     - 8.62 ns
     - -1.68 ns
   * - tree after the repair
     - 174 buffers, 12 on the longest path
     - 6.48 ns
     - +0.45 ns
   * - routed, propagated clocks, flow's extraction
     - 173 buffers
     - worst asynchronous end
     - +0.50 ns (recovery), removal met

The placement log of the final run::

    [INFO FLW-0752] rst_n: 993 loads and 4 inverted ones behind 173 buffers, in place of 434
    [INFO FLW-0752] scan_en: 8103 loads and 0 inverted ones behind 1289 buffers, in place of 1363

Still open: the release of ``rst_n`` into the TAP, ring and capture domains is bounded by the crossing
``set_max_delay`` of one core period, which keeps the reference register's latency in the input delay. It closed
here with 0.50 ns to spare only once the constraints held ``test_mode`` at 0 on the pad's core-side pin.
