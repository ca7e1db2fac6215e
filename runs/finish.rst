GDS: stream, seal ring and fill
===============================

``make gds`` streams the routed DEF with the cells', pads', bond pads' and SRAMs' GDS, runs the kit's
``sealring.py`` for the 2,536 um die, and adds the seal ring and the density fill as shapes of the top cell
(``flow/finish/fill.py``), so that the cells and wires stay those of the database. IHP's pins are on datatype 2
beside the drawn shapes, so no pin shapes are copied.

The stream alone missed every minimum density but Metal3 and the top metals:

.. list-table::
   :header-rows: 1

   * - layer
     - limits
     - before fill
     - first fill (uniform)
     - final fill
   * - Activ
     - 35 to 55%
     - 32.2%
     - 35.7%
     - 37.1%
   * - GatPoly
     - 15% or more
     - 12.2%
     - 15.7%
     - 16.3%
   * - Metal1
     - 35 to 60%
     - 28.5%
     - 42.9%
     - 45.8%
   * - Metal2
     - 35 to 60%
     - 14.4%
     - 34.8%
     - 38.7%
   * - Metal3 / Metal4 / Metal5
     - 35 to 60%
     - 32.1 / 31.8 / 29.8%
     - 53.3 / 54.5 / 57.6%
     - 49.9 / 48.6 / 48.6%
   * - TopMetal1 / TopMetal2
     - 25 to 70%
     - 41.5 / 32.9%
     - unfilled
     - 41.7 / 32.6%

Activ and GatPoly fill go only where no cell stands, since no device layer may lie over a cell: the band between
the pads and the seal ring, the core ring's band and the macros' halos, 1.2 mm2 in all, in 10 by 5 um units of a
4 um Activ square beside a GatPoly one. The kit's density deck then found windows of 800 um in the datapath under
25% on Metal2 to Metal5, although the die's totals passed: there the routing leaves gaps too narrow for the
uniform squares. The core is now filled with squares of 4.6, 2.0 and 1.0 um and bars along each layer's routing
direction, shifted to fit each gap. The pad ring's band, whose metal is dense already, gets sparse squares on
Metal3 to Metal5, and Metal4 and Metal5, with the most room over the macros, only the larger squares, so that no
layer nears 60% over the die.

.. list-table::
   :header-rows: 1

   * - 800 um window
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - uniform fill, window at (400, 1200) um
     - not measured
     - 23.8%
     - 17.0%
     - 17.7%
     - 20.7%
   * - final fill, lowest anywhere
     - 29.6%
     - 26.9%
     - 32.3%
     - 30.1%
     - 31.8%

The highest window is 60.7% (Metal3, over the accumulator column), against a limit of 75%. The kit's density
deck passed on the final GDS with no marker, and its fill tables (Activ, GatPoly and Metal1 to Metal5
filler: widths and spacings to the drawn layers) in 99 s with none. The fill takes about two minutes on four
threads and the stream 14 s. The kit's full DRC and LVS on this GDS are left to sign-off.
