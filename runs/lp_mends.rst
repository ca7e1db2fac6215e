Release 3.0 mended: five RTL defects and the shift output window
===============================================================

Release 3.0 took five defects from 1.0's RTL, and its shift-mode constraints let the outputs settle later than
the tester strobes them. Each defect is mended at its cause in a patch of the 3.0 copy (design notes, section
"Mends"), each has a bench run that fails without its mend, and the level was laid out once more from synthesis.
The runs below were made in the working checkout on this machine. Figures name their run.

Defects
-------

``make lp-defects`` builds the bench on the mended copy and ``make lp-defects-before`` on a copy made without the
mend patches (bench and model patch kept). Each run is short (0.5 to 3.2 ms of chip time). Without the mends each
fails with its own symptom, which the check must find in the log::

    rebank_pending      BENCH FAIL at 394.009 us: epoch record 0 of channel 14 does not match
    aid_gain_write      BENCH FAIL at 401.888 us: mark 1 channel 1: phase d581a5c7 code cf91745a epoch 000b,
                        expected d581a5c7 cf91745b 000b
    reset_writeback     BENCH FAIL at 575.700 us: channel 10: state words read back are not the state at the
                        start of any one block from 9
    disable_at_fetch    BENCH FAIL at 571.420 us: channel 12: state words read back are not the state at the
                        start of any one block from 7
    mark_while_sending  BENCH FAIL at 351.967 us: mark 1, made 40 core cycles after a time-mark record started on
                        the port, gave no record

With the mends all five end in BENCH PASS. A table that expects a symptom the log does not hold makes the check
fail. The three channel-state runs were also built with one mend at a time, and each passed only with its own.

* ``rebank_pending`` follows the defect report: all 16 channels hand a one-block integration of bank 0 to the
  dump, and channel 14 is set up afresh in bank 0 while its record waits. Before the mend word 3 read back bank 0
  and the record carried the new sums. After it the new integration runs in bank 1 and the record is the handed one.
  The model takes the same rule, and its new model test fails on the unchanged model.
* ``aid_gain_write`` runs 16 channels at a carrier offset for which gains 0x7FFF and 0x8000 give the same rate while
  any mix of their digits is at least 15 away, and alternates the two in 30 ring writes while blocks run. Before the
  mend six channels' code phases in the next mark record were off.
* ``reset_writeback`` sets ``CONTROL[1]`` four times while blocks run and reads every channel's words back. Before
  the mend two of the four left a channel with words from two blocks.
* ``disable_at_fetch`` disables all channels at six offsets into a block. Before the mend two of them fell in the
  five-cycle window and started a new integration (``block_count`` 1). After it those blocks join the running
  integration.
* ``mark_while_sending`` makes second marks 40 and 8 core cycles after a record's first nibble with 16 channels,
  and 40, 76 and 92 cycles after it with none, and checks every record in full.

2.2's ``time_mark`` run expected a mark 92 core cycles after the first record's first nibble to be dropped, and
failed on the mended RTL ("time-mark record 11 with no mark outstanding"). In the 3.0 copy that mark comes one
block earlier, while the first mark is still being taken, so the run still shows a dropped mark and its flag. The
other 11 runs keep 2.2's cases, which ``make lp-src`` compares.

Function checks on the mended copy
----------------------------------

* The sign-off bench's 12 runs: 18 of 18 items in ``make signoff-function-lp``.
* ``make lockstep`` beside 2.2: outputs equal in all 12 runs, the 182 held registers as listed, and four
  registers of the mark capture's sending sequence that differ between records, listed with ``lp/mend_mark.patch``.
  A list that names a register which never differs fails.
* ``make gate-mutants``: 44 of 44 caught. The copy's model tests: 129 passed.
* The sign-off draw (recorded run below): 26 of 30 and 18 of 20. The new survivor 22 holds bit 0 of one upper
  ``AID_GAIN`` digit at 0 in the aiding product. The bench's aiding runs use 0xD4C7, in which only bit 12 of bits 4,
  8 and 12 is set. ``make mend-mutants`` holds that bit at 0 on each digit in turn, and ``aid_gain_write`` catches
  all three. A comment-only mutant on the same path is reported as the survivor.

Layout
------

The flow's layout at ``LEVEL=corr_chip_compact_lp`` ran from synthesis to GDS in about four minutes (routed DEF
87f702df). Synthesis gave 41,657 cells against 39,820 before the mends.

* Placement utilization is 69.7% (cells 997,138 um2, macros 802,106 um2, core 2,580,168 um2) against 65.3% before,
  above the 64% to 66% that 3.0 was planned at. The second record store of the mark mend is about 115,000 um2 of
  it. The accumulator channels are at 64.4%, 64.0% and 65.2% at placement, under 70%. The global route left 1,639
  gcell edges over the adjusted capacity and none short of real tracks, and the detailed route ended with 0
  violations.
* The routed ECO stage of the first 3.0 layout, which put a delay cell ahead of the TAP reset synchronizer, found
  removal at +0.339 ns at the fast corner before changing anything (router's extraction), so the level no longer
  runs it. The stage and its failing cases stay in the tree.
* In shift mode the outputs launched on the rising edge now have an output delay of 30 ns. The worst,
  ``res_data[3]`` at the slow corner, has +1.601 ns (sign-off's slack check, ``--only
  slack,electrical,clocks,constrained,sdc``, which passed).

Recorded run and fill
---------------------

``make signoff-level LEVEL=corr_chip_compact_lp SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_THREADS=10`` at 6b2df0b
passed 30 checks and failed one, the DRC with the extra rules (2,184 s)::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

Read with KLayout on that GDS, Metal2 covered 34.37% of the die and 21.4% of the thinnest 800 um window (windows
stepped by 200 um). The fill's tiles keep 0.45 um from the wires and so need a 1.9 um gap, and the mended design's
denser cells bring more Metal2 wires into the core. Every project check of that run passed, and its recorded
figures do not depend on the fill.

Two fills followed:

* Tiles 0.30 um from the wires gave Metal2 36.38% and 26.9%, but the DRC of that GDS (``--only drc``, 2,483 s)
  failed MxFil.c on all five metal layers (Metal2: 142,079 markers), since the kit keeps filler 0.42 um from the
  layer's own shapes. With 0.42 um the tiles reached only 34.77% over the die.
* Metal2 fill shaped from the free area (``FILL_SHAPED = Metal2``): the area 0.45 um clear of the wires, cut on a
  5.05 um grid into pieces of at most 4.6 um, cleared of parts under 1 um, and any piece with a part under 1 um or a
  notch under 0.42 um left out (2,555 of 105,061). Metal2 is at 40.90% of the die and 32.0% in the thinnest window.
  Read with KLayout, no Metal2 fill lies within 0.42 um of a wire, is wider than 5 um in its box, narrower than
  1 um or closer than 0.42 um to another piece, and the other layers keep their tiles (Metal1 47.06%, Metal3
  46.23%, Metal4 47.23%, Metal5 47.42%).

Worst paths of the recorded run::

    func setup, binding corner slow_1p08V_125C
      u_core.g_wipeoff[5].u_lane.mixed_i[0] -> u_core.g_tree[8].u_tree_i.quad_sum_q[1][8]  slack 0.432 ns
    func hold, binding corner fast_1p32V_m40C
      u_core.u_config.command_address_q[0] -> u_core.u_state.u_ram.u_macro  slack 0.117 ns

The gates' enables (``make gate-paths``) have at least 1.332 ns of setup, the worst at strip 2's add gate.

Against the first 3.0 layout
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 before the mends (routed DEF 1da7a0a6)
     - 3.0 mended (routed DEF 87f702df)
   * - workload power at typical (estimate)
     - 47.12 mW
     - 47.47 mW (time-mark capture 0.62 mW, 2.2: 0.49)
   * - synthesized cells; cell area
     - 39,820; 968,853 um2
     - 41,657; 1,082,640 um2
   * - placement utilization
     - 65.3%
     - 69.7%
   * - design clock gates
     - 77
     - 80
   * - wire
     - 3.582 m
     - 3.745 m
   * - setup (OCV), hold, every mode
     - +0.014 ns / +0.003 ns
     - +0.432 ns / +0.117 ns
   * - insertion, worst; time-mark register, slow / typ / fast
     - 2.464 ns; 2.012 / 1.284 / 0.866 ns
     - 2.306 ns; 1.996 / 1.261 / 0.835 ns (-0.012 / +0.011 / +0.026 from 1.1's)
   * - drop at 1.25 times, typical / fast; current density
     - 2.63 / 2.66 and 2.97 / 3.01 mV; 24.7%
     - 2.62 / 2.57 and 2.96 / 2.90 mV; 29.5% (a Metal1 cell pin, fast)
   * - scan chains
     - 4,047 and 4,045 flops
     - 4,751 and 4,750 flops, 0 mismatches
   * - routed ECO cells
     - 1
     - none
   * - shift outputs launched on the rising edge
     - output delay 10 ns
     - output delay 30 ns, +1.601 ns
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Assertion history across rst_n
------------------------------

``tree_words_clocked`` stopped a simulation at the first ``core_clk`` edge after a short ``rst_n`` pulse in
mid-traffic: its attempt there is not disabled, and its ``$past`` terms paired a slot start from before the pulse
with ``datapath_run`` at its reset value during it. At 534d870 ``lp/mend_tree_history.patch`` required ``rst_n``
high at each of the nine edges that the property reads; the next section replaces that guard. The runs below were
made in the working checkout at 534d870's sources.

* ``reset_pulse`` (``lp/bench.patch``) brings up 16 channels, starts capture and pulls ``rst_n`` low 28 samples into
  block 6, then releases it at the next phase-0 edge after 10 ns, eight times at delays 0 to 51 ns (about one core
  cycle apart), setting the chip up afresh after each release; it then runs to 15 epoch records and checks them.
  It takes 3.3 s of wall time for 2.9 ms of chip time.
* On a copy of the 3.0 sources with the five mends but without this one, it stops at the first pulse
  (``[309770000] %Error: corr_core.sv:609: Assertion failed in corr_chip_tb.dut.u_core.tree_words_clocked``). Run
  with the simulator's error limit raised so that it goes on, 6 of the 8 pulses fail the assertion, from one to
  four edges each, and no other assertion fails.
* With the mend it ends in BENCH PASS. ``make lp-defects`` passes all six runs, and ``make lp-defects-before``
  finds each run's symptom on the copy without the mend patches, ``reset_pulse`` by the assertion's message. That
  check now counts a run as failed when it prints BENCH FAIL or exits nonzero, and never when it prints BENCH PASS.
* Synthesis of the mended sources (``make synth LEVEL=corr_chip_compact_lp THREADS=8``) wrote a netlist that is byte
  for byte the signed-off one (MD5 16d23b87), and the layout from it to GDS gave routed DEF 87f702df again.
* The sign-off checks that read the RTL, ``signoff run signoff/corr_chip_compact_lp.toml --only
  design,bench,coverage,mutants,gatesim,rtl,equiv -j 6``, all passed (6 min 52 s)::

      PASS  design       14 of 14 items passed
      PASS  bench        18 of 18 items passed
      PASS  equiv        6 of 6 items passed
      PASS  coverage     3 of 3 items passed
      PASS  gatesim      24 of 24 items passed
      PASS  rtl          7 of 7 items passed
      PASS  mutants      2 of 2 items passed   (26 of 30, 18 of 20; survivors 9, 19, 22, 30, 103, 110)

rst_n between two core_clk edges
--------------------------------

At 534d870 the guard of ``tree_words_clocked`` sampled ``rst_n`` at ``core_clk`` edges, and ``mark_sample_phase``
had none. A low period that falls and rises between two edges, which the interface page's release rule allows
within the 4 ns after an edge, clears every register with an asynchronous reset while no edge samples it, so both
properties paired values sampled before it with register values after it. The mends read the history from
registers that ``rst_n`` clears at once: ``lp/mend_tree_history.patch`` now requires ``history_edges_q``, a count
to nine of the edges since ``rst_n`` was last low, at nine, and ``lp/mend_mark_history.patch`` requires the cycle
counter's ``running_q``. The design notes (section Power intent and its checks) give why the other assertions that
read ``$past`` hold across such a reset. The runs below were made in the working checkout.

* ``reset_between_edges`` (``lp/bench.patch``, seed 5113) sets the chip up with 16 channels, starts capture and
  pulses ``rst_n`` low between two edges, 1.6 to 3.5 ns low and released 2.44 to 3.9 ns after the edge before. It
  does so four times one and two cycles after the chip has sampled a time mark, with no channel enabled and with 16,
  and eight times at eight successive core cycles 28 samples into block 6, setting the chip up afresh after each
  pulse. It then runs to 15 epoch records and a time mark, and checks them. It takes 8.7 s of wall time for 4.1 ms
  of chip time. A new bench operation makes the pulse and fails a run whose pulse is shorter than 1.5 ns or released
  later than 4 ns after the edge.
* On a copy of 534d870's 3.0 sources with this bench, it stops at the first pulse
  (``[313872000] %Error: time_mark_capture.sv:108: Assertion failed in
  corr_chip_tb.dut.u_core.u_mark.mark_sample_phase``). With the simulator's error limit raised, each of the four
  pulses after a mark fails ``mark_sample_phase`` once, and the two with 16 channels also fail
  ``tree_words_clocked`` at three and two edges. Each of the eight pulses in block 6 fails ``tree_words_clocked``
  at one to four edges. No other assertion fails, and the run then ends in BENCH PASS, with 15 epoch records, one
  time-mark record and 2,015 ring frames checked against the model: the chip works, and only the assertions were
  wrong.
* With the mends it ends in BENCH PASS. ``make lp-defects`` passes all seven runs, and ``make lp-defects-before``
  finds each run's symptom on the copy without the mend patches, ``reset_between_edges`` by
  ``mark_sample_phase``'s message, which on that copy is the assertion of releases 1.0 to 2.2.
* Synthesis of the mended sources (``make synth LEVEL=corr_chip_compact_lp THREADS=8``) wrote a netlist that is byte
  for byte the signed-off one (MD5 16d23b87): the count has no load outside the assertion. The layout was not run
  again, since its input is the same.
* The sign-off checks that read the RTL, ``signoff run signoff/corr_chip_compact_lp.toml --only
  design,bench,coverage,mutants,gatesim,rtl,equiv -j 6``, all passed (7 min 20 s)::

      PASS  design       14 of 14 items passed
      PASS  equiv        6 of 6 items passed
      PASS  coverage     3 of 3 items passed
      PASS  bench        18 of 18 items passed
      PASS  gatesim      24 of 24 items passed
      PASS  rtl          7 of 7 items passed
      PASS  mutants      2 of 2 items passed   (26 of 30, 18 of 20; survivors 9, 19, 22, 30, 103, 110)

  The draw holds no mutant of the count.
* ``make lp-model-tests`` (129 passed), ``mend-mutants`` (3 of 3), ``gate-mutants`` (44 of 44), ``lockstep`` (outputs
  equal in the 12 runs, 182 held and 4 mended registers as listed) and ``lockstep-bad`` passed.
