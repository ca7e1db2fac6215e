Whole sign-off run on the final layout
======================================

``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` at commit 221daba rebuilt the layout from a
clean build folder (synthesis to the sealed and filled GDS), ran the sign-off command whole in the func, shift and
mbist modes at the slow, typical and fast corners, ran the strict antenna deck beside it, then the project's own
checks and the hand-off; 64 minutes in all, of which the DRC took 52. Its figures are in ``runs/signoff.csv``,
which ``--record`` wrote. This layout differs from the earlier one (0ee9389 to 0acc60d, below) by the reset
synchronizers' bypass cell and the scan stitching rules that it called for.

Lines from the run::

    PASS  crossings    13 of 13 items passed
    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed      lines 99.375 %, branches 97.027 %
    PASS  mutants      2 of 2 items passed      all 26 of 30, control 19 of 20
    PASS  power        6 of 6 items passed      59.52 mW
    PASS  ir           2 of 2 items passed      VDD 0.206 % (2.47 mV), VSS 0.273 % (3.27 mV)
    PASS  lvs          27 of 27 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 3095 s
            note: not counted: 665 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ...)
    figures: ... synth_cells=40117 ... power_mw=59.524 ... setup_slack_ns=0.034594 hold_slack_ns=0.11991 ...
    SIGNOFF PASS corr_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Slack by mode and corner, in ns
   :header-rows: 1

   * - mode
     - setup slow / typ / fast
     - hold slow / typ / fast
   * - func
     - 0.035 / 1.160 / 1.542
     - 0.332 / 0.190 / 0.120
   * - shift
     - 2.567 / 4.787 / 5.911
     - 0.332 / 0.190 / 0.120
   * - mbist
     - 0.035 / 1.160 / 1.542
     - 0.332 / 0.190 / 0.120

The project's own checks in the same run, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - strict antenna deck on the sealed, filled GDS (``make antenna-strict``)
     - 0 markers in 31 rules, 1,120 s on one core
   * - the same step on a gate with no diode, and with a diode that only Metal3 joins
     - fails with 7 markers each, as it must; with the diode on the Metal1, 0 markers
   * - insertion, core_clk pad to every flop and SRAM clock pin, sign-off's slow extraction
     - 2.188 ns worst (cap 3.5, target 3.0); SRAMs 1.903 to 2.073 ns; divider register 0.555 ns by design
   * - grid report at 1.25 times the workload's power (74.40 mW)
     - drop VDD 3.09 mV, VSS 4.09 mV of 24 mV; nothing over 70% of its limit, worst 32.8% of it (a Metal1 cell
       supply pin), pads 26.4%
   * - grid report on a case with an overloaded pad strap
     - fails, as it must
   * - scan shift on sign-off's final netlist
     - 4,028 and 4,027 shift cycles, 0 mismatches
   * - scan shift on a copy with two scan inputs swapped
     - 8,164 mismatches in chain 0, as it must
   * - four-state reset simulation (RTL)
     - 0 unknown samples of the outputs after reset
   * - BIST through JTAG on sign-off's final netlist
     - pass, no failing macro
   * - BIST with one accumulator bit stuck
     - fails and names ACC3, as it must

Confirming run
--------------

``make signoff THREADS=8 SIGNOFF_THREADS=12`` at commit 066fd43, which holds the recorded figures, without
``--record``: the same routed DEF (equal checksum), the same figures, 64 minutes in all::

    PASS  lvs          27 of 27 items passed, 1402 s
    PASS  drc          3 of 3 items passed, 3123 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS corr_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks gave the same results as in the first run: strict antenna deck 0 markers (1,052 s) and its
bad cases failing with 7 markers each, insertion 2.188 ns, drop 3.09 and 4.09 mV at 1.25 times peak, scan shift 0
mismatches (8,164 on the broken copy), BIST pass and ACC3 named with a stuck bit, 0 unknown outputs after reset.

Reset crossings
---------------

The reset crossings used to be listed with the scheme ``other``, which sign-off takes on its reason and prints as
not verified, because the search followed ``rst_n`` through the synchronizers' test-mode bypass (plain gates after
synthesis) into every register of the ADC, ring and TAP domains. The bypass is now a kit mux, whose select the case
analysis holds at 0 in func and mbist, and ``rst_n`` is no longer named as an asynchronous source: it is timed into
the core domain. The crossing check now verifies with the reset scheme that ``rst_n`` reaches only the six stages of
the three reset synchronizers and the capture reset only the ADC domain's two (6 and 2 crossings, in both modes).

A copy whose ring domain takes ``rst_n`` without its synchronizer, placed and checked with these entries, fails::

    FAIL  crossings    10 of 13 items passed
            fail unlisted/func: 67 crossings with no [[crossing]] entry: rst_n (core_clk) to
                 u_core.u_ring.u_acknowledge_sync.stage2_q (ring_clk). ...
            fail reset/rst_n: u_core.u_ring_reset_sync.stage1_q, u_core.u_ring_reset_sync.stage2_q: matches no
                 crossing that an earlier entry has not taken ...

The bypass cell moved the placement, and the scan stitching then made two new crossings, which the check caught on
the placed layout: a status synchronizer's first stage fed a lockup latch, and a chain ended on the TAP's tdo
register, so that tck reached ``scan_out``. The stitching now keeps a first stage off lockup latches and ends each
chain on a ``core_clk`` flop.

Output pads
-----------

The pads' board pins were listed under ``[[timing.macro_pin]]`` with the reason that board loads exceed the pads'
Liberty limits. They do not: the constraints load the 16 mA pads with 2.0 pF (limit 2.095 pF) and the 4 mA pads
with 0.6 pF (limit 0.661 pF), and the slew limit is 1.2 ns. Without the listing the electrical check passes at every
corner; the worst pad is ``u_pads.pad_res_frame/pad`` at 1.175 ns at the slow corner (0.774 ns typical, 0.569 ns
fast). The listing is removed, and the 16 mA pads stay.

Worst paths
-----------

From the run's timing reports (``scripts/worst_paths.py``). The mbist mode has the func mode's paths, and the shift
mode's hold paths are the func mode's too.

.. list-table:: Setup, slow corner
   :header-rows: 1
   :widths: 12 40 10 38

   * - mode
     - start to end
     - slack
     - dominated by
   * - func
     - ``rst_n`` to ``u_core.u_tap_reset_sync.stage2_q`` (recovery, within the 7.405 ns bound of the
       core_clk to tck crossing)
     - 0.035 ns
     - wire: 4 ns of input delay, then 3.2 ns through the pad, 22 buffers and the gate that adds ``trst_n``, from
       the north pad to the TAP synchronizer 1.7 mm away in the south
   * - func
     - ``rst_n`` to ``u_core.u_tap_reset_sync.stage1_q``
     - 0.035 ns
     - the same net
   * - func
     - ``u_core.u_dump.read_strip_q[0]`` to ``u_core.u_dump.u_metric.tap_i_q[12]``
     - 0.280 ns
     - wire load on weak cells: an a22oi_1 driving 158 fF takes 1.72 ns and a nand4_1 driving 90 fF 2.05 ns,
       after 0.92 ns clock-to-Q into 229 fF
   * - shift
     - ``u_core.u_tap.tdo_q`` to ``tdo``
     - 2.567 ns
     - the 4 mA output pad, 2.64 ns into the board's 0.6 pF
   * - shift
     - ``core_clk`` to ``res_clk`` (forwarded clock)
     - 2.777 ns
     - the 16 mA output pad, 2.90 ns into 2.0 pF
   * - shift
     - ``scan_en`` to ``u_core.u_tap.tdo_q``
     - 5.463 ns
     - the scan_en pad (1.28 ns) and its buffer tree, 18 cells

.. list-table:: Hold, fast corner
   :header-rows: 1
   :widths: 12 40 10 38

   * - mode
     - start to end
     - slack
     - dominated by
   * - func
     - ``u_core.u_state.writeback_integration_q[55]`` to the state memory's ``A_DIN[55]``
     - 0.120 ns
     - the memory's hold time, 0.395 ns, against a capture clock 0.04 ns later than the launch; a delay cell and
       a buffer cover it
   * - func
     - ``u_core.u_state.writeback_integration_q[51]`` to the state memory
     - 0.129 ns
     - the same
   * - func
     - ``u_core.u_state_collar.address_q[2]`` to the state memory
     - 0.130 ns
     - the same

The slowest margin would widen next by placing the three reset synchronizers beside the ``rst_n`` pad, or giving
them their own branch of the reset tree: their outputs have the 22, 40 and 100 ns periods of their own domains to
reach their registers, while the path into them has 3.4 ns after the input delay. The next one, in the metric's tap
read, needs the two weak gates on long wires resized.

Routed hold repair
------------------

The routed hold repair runs one round. With two, on an earlier layout (commit 23b8858), the second round stopped
the layout tool with an internal index error on a database that it had just checked clean; ``tools/README.rst``
records the message. One round leaves 0.332, 0.190 and 0.120 ns of hold at the slow, typical and fast corners.

Earlier layout
--------------

The layout before the reset bypass cell was signed off three times. ``make signoff ... SIGNOFF_ARGS=--record`` at
0ee9389 wrote the earlier figures and failed only on two stale pending rows; the runs at 72de132 and 0acc60d gave
SIGNOFF PASS with every recorded figure equal: setup +0.223 ns (func, slow), hold +0.043 ns (shift, fast), 60.29 mW,
IR 0.2625%, insertion 2.235 ns, DRC 0 counted markers, LVS clean, mutants 26 of 30 and 18 of 20. The strict antenna
deck, run by hand on the GDS of 0acc60d, found 0 markers in 19 minutes.

The floorplan check on the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's floorplan check was written for the placed DEF. Read on the routed DEF of this layout it failed two
items: it took the points of routed wires for pins, so that the scan_en pad seemed to drive 13 loads, and it took
the last register of chain 1 and the register that feeds it for registers of two clocks, since they hang on
different leaves of the built tree. It now reads only the connections of a net, follows a clock up through the
tree's buffers and inverters before comparing, and asks that the scan_en pad drive buffers alone; a case that hangs
a scan enable pin on the pad's net fails it. ``make check-floorplan-routed`` on the routed DEF of 0ee9389: 0 failed.
``make signoff`` runs it.
