Scan shift: lockup latches on half-cycle hops and the chain ends
================================================================

The scan shift simulation (``make scan-shift``) and the four-state reset check on the placed netlist
(``make -f scripts/checks.mk xcheck XCHECK_DESIGN=netlist``) both failed after the first placement with chains.

Cause. The stitch put a lockup latch wherever a chain changed clock tree, also between the falling-edge TAP flop
``u_core.u_tap.tdo_q`` (clocked through an inverter) and the rising-edge flop behind it. That latch opens on the
rising edge, when the next flop already samples, so it held the bit for a whole extra cycle. A simulation that
read every chain flop after a random shift-in found the first wrong bit at flop 2,704 of chain 1, the one behind
``scan_lockup_9``. The latch in front of the TAP flop raced the falling edge in the same way. Separately, both
chains ended on flops whose reset pin is tied high, so ``scan_out`` stayed unknown after reset in functional use:
``scan_out unknown in 5676 checks``. The top make file also passed its synthesized netlist to the scan check under
the same variable name, so ``make scan-shift`` had simulated a netlist without chains.

Fix. A lockup latch now goes only between two trees that trigger on the same edge. A falling-edge flop behind a
rising-edge one takes its bit in the same cycle, so the chain report gives the shift cycles beside the flops, and
the bench shifts by that count. Each chain ends on the nearest flop with a real reset that is no synchronizer's
first stage. The make file's synthesized netlist is now ``SYNTHESIZED``.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - lockup latches
     - 10
     - 8
   * - scan shift, chain 0 / chain 1
     - 0 / 7,871 mismatches
     - 0 / 0 (3,973 and 3,972 shift cycles)
   * - four-state reset, placed netlist
     - 5,676 unknown samples of ``scan_out``
     - 0, BENCH PASS
   * - scan shift and four-state reset, routed netlist (``6_final.v``)
     - not run
     - 0 mismatches (4,028 and 4,027 cycles); 0 unknown samples

Lines from the chain report of the final run::

    [INFO FLW-0732] scan chain 0: 4028 flops, 4028 shift cycles, from scan_in[0] to scan_out[0]
    [INFO FLW-0732] scan chain 1: 4028 flops, 4027 shift cycles, from scan_in[1] to scan_out[1]
