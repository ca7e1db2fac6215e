Clock tree and timing repair behind it
======================================

The tree is built with clusters of eight at most, since the kit's fanout limit of 8 binds the leaves, and a skew
bound. ``SKIP_CTS_REPAIR_TIMING = 1``: the constraints are read again in ``flow/cts/repair.tcl`` once the tree
stands, so that the port budgets count from the registers' mean clock arrival, and only then is timing repaired,
with hold at the slow and the fast corner.

The tree builder clocks the result divider early by itself (0.75 ns, against 1.9 to 2.1 ns for the other
registers), so the divided tree ends at 2.0 ns, inside the cap. It also buffers the divider's output as clock,
and the phase logic and the next flop of a scan chain then hung on a clock net, where hold repair adds no delay.
The first routed report showed it::

    u_core.u_framer.divider_q -> clkbuf_0_u_core_u_framer_divider_q -> u_core.u_state.flip_armed_q[3]/SCD   -0.29 (VIOLATED), fast

Such data loads now move behind a buffer of their own before the repair. A first version that classified every
clock net's loads by the timer's clock flag moved real clock pins too (545 nets), and global routing then failed
with congestion on TopMetal2; it is limited to clock nets that a register drives.

Hold into the SRAMs: with ``HOLD_SLACK_MARGIN = 0.1`` the routed design missed by 0.07 ns (slow) on
``u_sbuf.u_ram_*.u_macro/B_ADDR[3]``; with 0.15 the misses moved to the same pins' bit 7 and to removal at the
reset tree's leaves, which were still kept from repair. Freeing the leaves and one hold repair on the routed
wires (``tools/hooks/routed_hold.tcl``) closed both.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS slow
     - hold slow / fast
     - hold buffers (tree / global route)
     - insertion at slow
   * - first tree, estimate
     - +0.16 ns core_clk, -1.33 ns TAP reset crossing
     - +0.10 ns (repair's own)
     - 1,791 / 209
     - 2.24 ns (placement estimate)
   * - final, routed, flow's extraction
     - +0.499 ns, TNS 0
     - +0.295 / +0.125 ns
     - 3,259 / 364
     - 2.10 ns (``make insertion``)

``make insertion`` on the routed DEF and the flow's SPEF::

    flop   0.748 to 2.096 ns
    sram   1.946 to 2.041 ns
    PASS: insertion at most 2.096 ns against a cap of 3.5 ns

Of 7,639 rising-edge ``core_clk`` registers the middle 90% lie between 1.91 and 2.05 ns; three lie more than
300 ps from the mean, the divider among them. The insertion figure rests on the flow's single extraction, not on
sign-off's slow-corner one.
