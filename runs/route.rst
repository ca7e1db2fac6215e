Routing: global route, detailed route and antennas
==================================================

Global route. With the placement's capacity adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) the
first global route ended with 174 gcell edges over the adjusted capacity by 216 tracks, 175 of them on Metal2,
all with free tracks left. The busiest gcells lie in the datapath at about (1,100 to 1,240, 850 to 910) um, where
the adder trees meet the pre-sum bus. The routing stage now leaves the router more of Metal2 (0.55) and Metal4
(0.1) in ``flow/route/layers.tcl``; the placement keeps its own settings. No gcell edge is over its real
capacity::

    [INFO GRT-9010] 58 gcell edges exceed the adjusted capacity by 63 tracks; all have free tracks.    (final)

Detailed route. The first detailed route left 78 markers, every one in the straps from the core supply pads to
the core ring, none in signal routing: 40 cut shorts and 30 cut spacings on TopVia2 where a strap's via array
overlapped the grid's own via at a stripe crossing, 6 shorts where a VDD strap started 1.5 um outside the pad's
TopMetal2 pin, inside its obstruction, and 2 same-net spacings of 0.12 um between a VSS strap and a stripe.
``flow/floorplan/pad_straps.tcl`` now starts each strap at the pad's pin as the LEF gives it, skips a via where
the grid already has one nearby, and places a strap so that it either overlaps its own net's shapes or keeps
3 um from them. The router's check of the floorplan then found nothing near any of the 12 pads, and the route
ends clean.

TopMetal2. A partial run of the kit's DRC on the first GDS found 34 markers of TM2.bR: signal wires routed on
TopMetal2 about 2.6 um beside the grid's 10 um stripes, where a line wider than 5 um asks 5 um of space over a
parallel run of 50 um. The router's rules do not hold that one. All 156 signal segments on TopMetal2 lay inside
the core, and none served a port, since each bond pad covers its pad's pin, so the routing stage keeps signals to
Metal2 to TopMetal1 (``set_routing_layers`` in ``flow/route/layers.tcl``): 0 um of signal wire on TopMetal2 now,
and the kit's TopMetal1 and TopMetal2 tables pass on the final GDS.
The same run's Pad.fR markers (recommended exit length at the bond pads) are those that sign-off notes and does
not count.

Antennas. Global route found 51 antenna faults, which ``repair_antennas`` cleared; detailed route found 195 during
its passes and repaired them with 5 jumpers and 3 diodes. ``check_antennas`` on the routed design: 0 net and
0 pin violations. The kit's SRAM LEFs state antenna areas, so their pins are repaired like any other.

Hold on the routed wires. The flow's extraction showed 0.04 to 0.07 ns of hold missing at two SRAM read address
pins; one repair round on the routed design closed them and rerouted the changed nets (``tools/hooks``).

.. list-table::
   :header-rows: 1

   * - run
     - overflow (adjusted, real)
     - router markers
     - antenna faults
     - setup WNS slow
     - hold slow / fast
   * - first
     - 216 / 0 tracks
     - 78
     - 0
     - -1.04 ns (TAP reset crossing)
     - -0.60 / -0.29 ns
   * - final
     - 63 / 0 tracks
     - 0
     - 0
     - +0.499 ns
     - +0.295 / +0.125 ns

Signals are routed on Metal2 to TopMetal1, within the locked top layer (TopMetal2). Not judged
here: sign-off's own extraction at the slow corner, the output pads' board pins, and KLayout's DRC and LVS on the
GDS. The router's repair counts 11 pad pins over their Liberty slew or load limit, but sign-off's electrical check,
with the constraints' board loads of 2.0 pF (16 mA pads) and 0.6 pF (4 mA pads), finds none: the worst is
``u_pads.pad_res_frame/pad`` at 1.175 ns of 1.2 ns at the slow corner (electrical check on the layout of 0acc60d).

Antennas at the memories, stricter reading
------------------------------------------

The kit's antenna deck counts a diode as protecting a gate even where only a higher metal joins the two, so it can
pass a net that the router's own check also passes and that still charges a gate through its lower metal during
manufacture. A copy of the kit's deck that counts no diode (kept outside the repository, run once by hand with
KLayout on the filled and sealed GDS of the layout of 0ee9389) found 0 markers on every antenna rule, in 19
minutes. Sign-off's own antenna check passes on the same layout. The same reading is now ``make antenna-strict``,
a step of ``make checks`` that derives the deck from the kit's at run time.

The rebuild at 0ee9389 (narrower via stacks, hold repaired in shift mode as well) routed with 0 router markers
and 0 antenna faults; the flow's extraction gave setup +0.499 ns and hold +0.121 ns before fill.
