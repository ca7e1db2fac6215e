Release 3.0: power recovery by clock gating
===========================================

Release 3.0 clocks each register group of the compact die only in the cycles in which it takes data. The design
notes (section "Release 3.0") give the gating by group. The sources are ``make lp-src``, the layout the flow's at
``LEVEL=corr_chip_compact_lp`` (about five minutes from synthesis to GDS). The level's first recorded run, ``make
signoff-level LEVEL=corr_chip_compact_lp SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_THREADS=12`` at commit 67de0fe
(routed DEF a132a197), ended in SIGNOFF PASS with 31 checks passed, and every project check passed there but the
time-mark register's match with 1.1 (section Time mark). The released layout (routed DEF 1da7a0a6) has no added
clock cell at the time-mark register and a routed ECO stage; its figures were recorded again at 4d235e4, and it was
signed off in the release runs (``runs/release.rst``, section Release 3.0). Figures below name their run; power
figures are from the first recorded run unless said otherwise, and the release layout's total is 47.12 mW. Release
3.0 was later mended and laid out once more (run record "Release 3.0 mended: five RTL defects and the shift output
window"), and that record gives the layout's figures now.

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

From the release run's timing reports at 4ea522a (routed DEF 1da7a0a6), the sign-off figures' worst paths::

    func setup, binding corner slow_1p08V_125C
      rst_n -> u_core.g_strip_collar[0].u_collar.data_q  slack 0.014 ns  (recovery)
    shift hold, binding corner fast_1p32V_m40C
      tms -> u_core.u_tap.state_q[2]  slack 0.003 ns
      trst_n -> u_core.u_tap_reset_sync.stage2_q  slack 0.224 ns after the routed ECO (before it: -0.021 ns)

On the first recorded layout (67de0fe, a132a197) they were recovery into the same collar at +0.221 ns and ``tms``
at +0.018 ns. The gates' enables (``make gate-paths`` on the release layout with the release run's slow extraction,
5% on-chip variation) have at least 1.397 ns of setup, the worst at the state macro's pin register gate, then the
dump's tap-buffer gate (1.446 ns) and strip 2's write gate (1.563 ns).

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

In the first recorded run (commit 67de0fe, routed DEF a132a197) the time-mark register's clock still passed 2.1's
added ``buf_2``. On the gated tree that put it at 2.159 ns at the slow corner and 1.366 ns at typical, 0.151 and
0.116 ns after 1.1's instant, outside the 0.1 ns rule. Three attempts came before the fix:

* Without the buffer the mark fell at 2.012, 1.284 and 0.866 ns, within the rule at all three corners, but that
  layout missed removal on ``trst_n`` into the TAP's reset synchronizer in shift mode by 0.021 ns at the fast corner
  (sign-off slack, 2 of 83 endpoints, the other at -0.004 ns). The routed repair round reads the functional mode
  alone, and the path is one of shift mode's: the synchronizer is clocked through the whole tree and the TAP clock
  mux (0.818 ns at fast) while ``trst_n`` may change at the edge.
* Hold margins of 0.2 and 0.17 ns before routing then missed setup and recovery into collar 0 by 0.06 ns.
* Joining shift mode to the routed repair round, as the repair behind the clock tree does, met removal but not the
  rest: the layout tool dropped the functional constraints when the second mode was read at that stage (its message
  is in ``tools/README.rst``), and the layout missed recovery into collar 0 by 0.214 ns with eight pins above 2.0 ns
  of slew. That change was taken back.

The fix keeps the layout without the buffer and adds a scripted ECO stage on the routed database
(``flow/eco/routed_delay.tcl``, design notes "Time mark and the routed ECO"): one ``sg13g2_dlygate4sd3_1`` ahead of
both synchronizer stages' reset pins, placed with every other cell locked, its two nets routed again and the fill put
back. The stage took 5 s. Its own report, on the router's extraction with the shift constraints alone::

    before: u_core.u_tap_reset_sync.stage?_q?_DFF_PN0_:RESET_B at the slow corner, worst removal or hold slack 0.144 ns
    before: u_core.u_tap_reset_sync.stage?_q?_DFF_PN0_:RESET_B at the fast corner, worst removal or hold slack 0.000 ns
    u_core.u_tap_reset_sync.stage?_q?_DFF_PN0_:RESET_B: eco_delay_121013 (sg13g2_dlygate4sd3_1) ahead of 2 pins of _28946_
    after: u_core.u_tap_reset_sync.stage?_q?_DFF_PN0_:RESET_B at the slow corner, worst removal or hold slack 0.715 ns
    after: u_core.u_tap_reset_sync.stage?_q?_DFF_PN0_:RESET_B at the fast corner, worst removal or hold slack 0.247 ns

Sign-off's slack check on the result (``--only slack,electrical``) passed with setup +0.014 ns and hold +0.003 ns,
and removal at the two reset pins of +0.224 and +0.241 ns at fast in shift mode;
the figures of the slack, power, size, routing and placement checks were recorded again at commit 4d235e4 (setup had
moved by more than the record check's 2% of the period). The insertion check on sign-off's extraction gives the
mark at 2.012 / 1.284 / 0.866 ns (+0.004 / +0.034 / +0.057 from 1.1's), and the worst insertion 2.464 ns at slow.
The thinner margins are listed among the weaknesses: recovery from ``rst_n`` into collar 0 at +0.014 ns and hold of
``tms`` into the TAP state in shift mode at +0.003 ns.

Other checks
------------

* Scan shift: chains of 4,047 and 4,045 flops, 0 mismatches; the broken chain is found. The floor register is a
  scan flop in a chain, so 2.2's scan gap is closed.
* BIST on the final netlist passes, and fails with ACC3 stuck. A random start first failed it on the 3.0 RTL and
  netlist: the bench's resets began low with no falling edge, so flops behind a shut gate kept their random state.
  The bench now drops its resets 1 ns after the start.
* Four-state reset: 0 unknown samples. Strict antenna deck: 0 markers. Pad order as 1.0's. Time-mark multicycle in
  every stage, the ECO's database among them. ``ID`` 0x4D43030C, and the read expecting 0x02 fails.
* Grid at 1.25 times the new power, on the release layout: static drop 2.63 / 2.66 mV (VDD / VSS) at typical and
  2.97 / 3.01 mV at fast, current density at most 24.7% of the limit at fast (first layout: 2.64 / 2.67, 2.98 /
  3.02 mV, 24.8%).
* The routed ECO stops on a pattern that matches no register and on pins on two nets (``make routed-eco-bad``).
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
     - 47.12 mW (first layout 47.17 mW)
   * - cell area; synthesized cells
     - 949,212 um2; 39,703
     - 968,853 um2; 39,820
   * - clock gates (design; spare)
     - 48; none
     - 77; 55
   * - wire
     - 3,439.36 mm
     - 3,581.91 mm
   * - setup (OCV), hold, every mode
     - +0.395 / +0.132 ns
     - +0.014 ns (recovery into collar 0) / +0.003 ns (shift, ``tms``)
   * - insertion, worst, slow / typ
     - 2.207 / 1.391 ns
     - 2.464 / 1.532 ns
   * - time-mark register, slow / typ / fast
     - 1.978 / 1.252 / 0.834 ns
     - 2.012 / 1.284 / 0.866 ns
   * - drop, typical / fast; current density
     - 3.70 / 3.79 and 4.19 / 4.29 mV; 39.0%
     - 2.63 / 2.66 and 2.97 / 3.01 mV; 24.7%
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

The 3.0 column is the release layout's (routed DEF 1da7a0a6, release run at 4ea522a) but for the mutants, drawn on
the first 3.0 RTL, and DRC with the kit's extra rules (section Release 3.0 of ``runs/release.rst``).
