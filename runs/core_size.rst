Core size from the measured area
================================

Placement on the 1,700 um starting core measured 57% utilization. The plan fixes the square core at 50% of the
cell and macro area once the RTL is frozen, so the side follows from that area.

.. list-table::
   :header-rows: 1

   * - core side
     - cells (um2)
     - macros (um2)
     - core (um2)
     - utilization at placement
   * - 1,700 um
     - 846,708
     - 802,106
     - 2,890,000
     - 57.0%
   * - 1,816 um
     - 850,656
     - 802,106
     - 3,302,397
     - 50.0%

1,648,800 um2 at 50% needs 3,297,600 um2, a side of 1,816 um, so ``CORE_SIDE = 1816`` and the die is 2,536 um
square. The floorplan rules hold (``make check-floorplan``: 0 failed): the accumulator column stands flush with the
east edge with its 170 um channels, the column is centred again on the taller core, and the pad order is unchanged.
The three channels came out at 44.4%, 42.7% and 44.4% density. After the reset and scan-enable trees and later RTL
changes the placed design reads 50.6% (870,304 um2 of cells), and the routed one 52.8% with the clock tree and the
repairs (941,532 um2).
