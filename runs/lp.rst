Release 3.0: power recovery by clock gating
===========================================

Release 3.0 clocks each register group of the compact die only in the cycles in which it takes data. The design
notes (section "Release 3.0") give the gating by group. The sources are ``make lp-src``, the layout the flow's at
``LEVEL=corr_chip_compact_lp`` (about five minutes from synthesis to GDS), and the level's recorded run is
``make signoff-level LEVEL=corr_chip_compact_lp SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_THREADS=12`` at commit
67de0fe (routed DEF a132a197), rows ``corr_chip_compact_lp`` of ``runs/signoff.csv``. It ended in SIGNOFF PASS with
31 checks passed. Of the project's checks, the time-mark register's match with 1.1 failed (below); every other
check passed.

Power
-----

One attempt met the goal. Workload power at typical is 47.17 mW against the goal of 54.0 mW and 2.2's 62.32 mW,
15.15 mW (24.3%) less. The plan's estimate was 9.8 mW. The difference is mostly in the logic: with the registers
held, their fanout cones stop toggling too (logic 13.28 to 9.65 mW), which the estimate, made from clock pins alone,
left out. From ``make power-report`` on the recorded run and 2.2's release run (sign-off's estimates on the routed
netlist):

.. list-table::
   :header-rows: 1

   * - class
     - 2.2 (mW)
     - 3.0 (mW)
   * - clock tree
     - 9.39
     - 7.88
   * - clock gates
     - 0.12
     - 0.34
   * - registers
     - 30.28
     - 20.06
   * - logic
     - 13.28
     - 9.65
   * - macros
     - 7.35
     - 7.35
   * - pads
     - 1.89
     - 1.90
   * - total
     - 62.32
     - 47.17

By unit, the largest changes are the accumulator strips (11.79 to 8.02 mW), the adder trees (9.43 to 6.63), the
clock tree (9.39 to 7.87), the wipe-off lanes, tap select and strobe (4.67 to 3.29), the BIST collars and
controller (1.24 to 0.14), the dump and metric unit (2.08 to 1.07), the NCOs and C/A generator (3.84 to 3.00) and
the spare cells (0.77 to 0.11). Logic is counted with the unit that most of its loads belong to.

The gates' enabled fractions on the workload (gated clock toggles over the core clock's):

.. list-table::
   :header-rows: 1

   * - gate
     - enabled
   * - channel datapath and the three NCO lane gates
     - 0.759
   * - sample buffer port B pin register
     - 0.733
   * - dump record pass
     - 0.615
   * - strip 0 add gate; state pin register
     - 0.487
   * - strip 0 read and write gates; strips 1 to 5 add gates
     - 0.427, 0.426; 0.426
   * - strips 1 to 5 read and write gates
     - 0.365
   * - metric unit magnitude steps
     - 0.287
   * - sample buffer port A pin register
     - 0.242
   * - BIST collars and controller; 55 spare gates
     - 0.000

The port A gate is open only in BIST and datapath reset, so its 0.242 is the share of the workload spent in
datapath reset, which also opens every other gate that includes that reset.

Worst paths
-----------

From the recorded run's timing reports (``scripts/worst_paths.py``)::

    func setup, binding corner slow_1p08V_125C
      rst_n -> u_core.g_strip_collar[0].u_collar.data_q  slack 0.221 ns  (recovery)
      u_core.u_mbist.command_write_q -> u_core.u_state_collar.a_wen_q  slack 0.234 ns
      u_core.g_strip[0].u_strip.u_ram.u_macro -> u_core.g_strip[0].u_strip.read_data_q[26]  slack 0.301 ns
    func hold, binding corner fast_1p32V_m40C
      u_core.u_sbuf.u_capture.pack_q[24] -> u_core.u_sbuf.u_ram_low.u_macro  slack 0.134 ns
    shift hold, binding corner fast_1p32V_m40C
      tms -> u_core.u_tap.state_q[2]  slack 0.018 ns

The gates' enables (``make gate-paths``, slow corner, 5% on-chip variation) have at least 1.29 ns of setup, the
worst at the dump's header gate; of the new gates the worst is strip 2's write gate (1.81 ns).

Slew margin
-----------

2.1's 26 pins above 2.0 ns (80% of the cells' 2.507 ns limit) on the routed wires are mended here: 0 pins
(``make slew-margin``, on sign-off's slow extraction). It took three steps, each read on sign-off's extraction.
Holding the routed repair round to 2.0 ns left 13 pins up to 2.13 ns, since the router's own extraction reads the
wires a little faster. With 1.9 ns, seven remained, on the BIST controller's address and command nets, which run to
all nine macros. Repairing to 70% before routing (``SLEW_MARGIN = 30``) as well left two pins at 2.01 ns, and a
routed limit of 1.8 ns none.

Time mark
---------

The time-mark register's clock still passes 2.1's added ``buf_2``. On this tree that puts it at 2.159 ns at the
slow corner and 1.366 ns at typical, 0.151 and 0.116 ns after 1.1's instant, outside the 0.1 ns rule
(``make insertion insertion-corners`` fail; the fast corner was not reached). The worst insertion is 2.508 ns at
slow, within the 3.5 ns cap. Without the buffer the mark falls at 2.012, 1.284 and 0.866 ns, within the rule at
all three corners, but that layout missed removal on ``trst_n`` in shift mode by 0.021 ns at the fast corner. Hold
margins of 0.2 and 0.17 ns before routing then missed setup and recovery into collar 0 by 0.06 ns. Joining shift
mode to the routed repair round, as the repair behind the clock tree does, met removal but not the rest: the layout
tool dropped the functional constraints when the second mode was read at that stage (its message is in
``tools/README.rst``), and the layout missed recovery into collar 0 by 0.214 ns with eight pins above 2.0 ns of
slew. That change was taken back. The match is open.

Other checks
------------

* Scan shift: chains of 4,047 and 4,045 flops, 0 mismatches; the broken chain is found. The floor register is a
  scan flop in a chain, so 2.2's scan gap is closed.
* BIST on the final netlist passes, and fails with ACC3 stuck. A random start first failed it on the 3.0 RTL and
  netlist: the bench's resets began low with no falling edge, so flops behind a shut gate kept their random state.
  The bench now drops its resets 1 ns after the start.
* Four-state reset: 0 unknown samples. Strict antenna deck: 0 markers. Pad order as 1.0's. Time-mark multicycle in
  every stage. ``ID`` 0x4D43030C, and the read expecting 0x02 fails.
* Grid at 1.25 times the new power: static drop 2.64 / 2.67 mV (VDD / VSS) at typical and 2.98 / 3.02 mV at fast,
  current density at most 24.8% of the limit at fast.
* Spare clusters: 55 (one more than 2.1 for reach), each with its clock gate tied shut beside a partner.

Against 2.2
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2
     - 3.0
   * - workload power
     - 62.32 mW
     - 47.17 mW
   * - cell area; synthesized cells
     - 949,212 um2; 39,703
     - 969,907 um2; 39,820
   * - clock gates (design; spare)
     - 48; none
     - 77; 55
   * - wire
     - 3,439.36 mm
     - 3,583.45 mm
   * - setup (OCV), hold, every mode
     - +0.395 / +0.132 ns
     - +0.221 / +0.018 ns (shift, ``tms``)
   * - insertion, worst, slow / typ
     - 2.207 / 1.391 ns
     - 2.508 / 1.563 ns
   * - time-mark register, slow / typ / fast
     - 1.978 / 1.252 / 0.834 ns
     - 2.159 / 1.366 ns / not run (open)
   * - drop, typical / fast; current density
     - 3.70 / 3.79 and 4.19 / 4.29 mV; 39.0%
     - 2.64 / 2.67 and 2.98 / 3.02 mV; 24.8%
   * - pins above 2.0 ns of slew
     - 26
     - 0
   * - scan chains
     - 4,041 and 4,040, floor register in none
     - 4,047 and 4,045, floor register in one
   * - DRC with the extra rules, LVS
     - 0, clean
     - 0, clean
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20

Not run: the release run of all five levels, and the comparison of 1.0 to 2.2's routed DEFs in it.
