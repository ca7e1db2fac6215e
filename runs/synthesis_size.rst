First synthesis and the tap count
=================================

The first synthesis of the full chip was run at the planned 16 taps and again at 12, the lowest count accepted, to
set ``NUM_TAPS`` to the count nearest the 31,000-cell estimate. Both used the flow's synthesis script at the slow
corner with the func constraints, on the RTL of commit 6ff6354.

.. list-table::
   :header-rows: 1

   * - NUM_TAPS
     - cells
     - registers
     - area (um2, with pads and macros)
     - estimated slack at 7.405 ns
   * - 16
     - 43,391
     - 8,254
     - 2,290,298
     - +0.20 ns
   * - 12
     - 38,860
     - 7,702
     - 2,224,213
     - -0.32 ns (a reset-release path to the TAP, constrained later)

Lines from the synthesis log at 16 taps::

    Note: [FLOW-040] 43391 cells, 8254 of them registers, area 2290298.4; the clock of 7.41 ns is met with
    0.20 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

A tap costs about 1,130 cells, against the plan's 700: two adder trees of eight 9-bit lanes, two 15-bit pre-sums
with their holding registers, the tap selection and the strip share. Every count from 12 to 20 is above 31,000, so
``NUM_TAPS`` is 12 (commit 87de16c). The cells counted here include the 52 pads and the nine macros. The ceiling in
the specification's limits is 62,000 cells.

At 12 taps the channel datapath (lanes, trees, pre-sums) is about 23,000 cells and the time-mark snapshot store
(16 channels of 80 bits in flops) about 1,950, against 300 in the plan. The remaining units are near their
estimates.
