Design review
=============

Before design work the plan was read against the requirements, and each finding below came with a failing case. A
second reading of the plan added the cases marked S1 to S6, and a reading of the sign-off configuration added S7.
The "Covered by" column names the bench run (``+test=NAME``), the check or the run that shows the fix. Its status
column says whether that check has been run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The mark enable started from an untimed reset release, so two chips could sample one mark on different edges,
       one of them 7.4 ns after the mark was dropped.
     - high
     - ``rst_n`` release is a timed synchronous input (4 ns, recovery and removal), and the phase counter, divider and
       mark enable start on that edge.
     - RTL assertion that the mark register loads only at phase 3; bench assertion that ``time_mark`` changes only at
       phase 0; ``+test=time_mark`` releases reset at each offset; recovery and removal slack in sign-off (met on the
       routed layout).
   * - R2
     - In shift the divided clock followed chain data, and reset synchronizers in the chains cleared their domains
       mid-shift.
     - high
     - A test clock mux replaces the divided clock by ``core_clk``, and every synchronized reset is bypassed to
       ``rst_n`` in test mode.
     - Scan shift simulation through both chains with random patterns. On the placed netlist it found a lockup
       latch that added a shift cycle and chains ending on unreset flops; after the fix it passes on the routed
       netlist of the flow and on the sign-off command's final netlist of the layout of 221daba (4,028 and 4,027
       shift cycles, 0 mismatches), and fails on a copy with two scan inputs swapped.
   * - R3
     - A soft reset of one side of the sample buffer made the other side see 44 blocks in a 32-block buffer.
     - high
     - Either reset restarts the buffer empty, and the core reloads its read count from the write count when either
       side leaves reset.
     - ``+test=reset_capture`` and ``+test=reset_datapath``, each with an access in the first cycle after release.
   * - R4
     - A 100 um accumulator channel was 88% full (96% at 20 taps) with 416 tracks.
     - high
     - 170 um channels; entry registers and adders move west of the column if a channel fills beyond 70%.
     - Placement density and congestion of the three channels in the placement run record (48% to 53% at
       placement).
   * - R5
     - A snapshot from write-backs mixed states 64 samples apart under one index, and a mark in the idle cycles found
       no block.
     - medium
     - Every channel is taken from its write-back of the first block that starts after the mark.
     - ``+test=time_mark`` with marks in a slot, in a write-back and in the idle cycles.
   * - R6
     - ``res_clk`` defined on the port left the output registers unclocked, and the divided tree broke the insertion
       cap.
     - medium
     - A generated clock on a gate after the divider register, ``res_clk`` generated from it on the port, and the
       divider clocked from the trunk near the root.
     - The early sign-off checks in CI (constrained, sdc); the insertion script, which includes the divided clock's
       flops, gives 2.14 ns worst on the routed layout; the divider is listed as a register clocked apart.
   * - R7
     - Short runs at ten times the code rate overloaded the result port and the four-chip window.
     - medium
     - The code rate is clamped to one chip per eight samples, and short runs use at most five times nominal.
     - ``+test=max_rate``: every record is sent before its bank is written again.
   * - R8
     - Channel state could not be written while the datapath was in reset, so channels ran from random state.
     - medium
     - Every state field is writable straight into the idle memory, and a disabled channel sends nothing.
     - ``+test=config_reset``; gate-level runs from random starts in sign-off.
   * - S1
     - A time-mark record waited for all 16 channels, so one disabled channel stopped every record.
     - high
     - The enable mask is latched at the mark, a channel disabled meanwhile is dropped from the mask, and the record
       carries the mask.
     - ``+test=config_reset`` (12 channels enabled, a mark, and a channel disabled before its write-back).
   * - S2
     - Nothing marked a response, so the next chip in the ring could execute it again.
     - high
     - Frame bit 47 flags a response, and every chip forwards a response unchanged.
     - ``+test=ring``, with the bench playing the other chips of the chain.
   * - S3
     - Only a block count crossed to the core, so a mark's sample index was uncertain by up to 63 samples.
     - high
     - A Gray-coded 32-bit sample count crosses to the core and is latched at the mark.
     - ``+test=time_mark`` checks the sample field.
   * - S4
     - A time-mark record paired the state after a block with that block's first sample index, 64 samples early.
     - medium
     - The reference index is the taken block's index plus 64.
     - ``+test=time_mark`` checks the states against the model at the reference index.
   * - S5
     - A ring write to an enabled channel waited for a write-back that never came when no blocks arrived.
     - medium
     - The write goes straight into the memory whenever the sequencer is idle with nothing in flight.
     - ``+test=config_reset`` writes an enabled channel with capture held in reset.
   * - S6
     - Stepping a channel's code position could flip its bank onto one still waiting for its dump.
     - medium
     - The flip waits until the dump has finished reading the other bank, and the record's block count shows the
       longer integration.
     - ``+test=epochs_strobe`` steps four channels' code positions close to their next epoch while their records
       still wait for the port.
   * - S7
     - The reset crossings were taken on their reason, so a copy whose ring domain took ``rst_n`` without its
       two-flop synchronizer still passed the crossing check.
     - high
     - The synchronizers' test-mode bypass is a kit mux that the case analysis holds, and the crossing check
       verifies ``rst_n`` and the capture reset with the reset scheme in ``func`` and ``mbist``.
     - Sign-off crossings on the routed layout (reset crossings verified); the copy above, placed, fails with 67
       unlisted crossings from ``rst_n`` into the ring domain.

Release 1.1
-----------

The plan of release 1.1, the prompt floor made as an ECO on the routed 1.0 layout, was read against the requirements
and the 1.0 design as built, before work on the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The kit has one clock-gate size and the ECO rebuilds no tree, so the floor register's gate would drive 24
       clock pins against the fanout limit of 8, and the extra level would clock the floor flops about 0.6 ns after
       their sources with no hold cells planned.
     - medium
     - The gate drives three new leaf buffers of eight flops each. It hangs one level above the leaves, so that
       the floor flops stay within 0.5 ns of the mean arrival, and their data, scan and reset inputs are checked for
       hold, with delay cells where needed.
     - Sign-off's electrical, clocks and slack checks on the ECO layout, and the insertion check on its final
       netlist at the three corners.
   * - E2
     - All 25 new flops in one chain would leave the chains 25 flops apart, and the scan shift would compare at the
       1.0 lengths and fail.
     - medium
     - 13 and 12 new flops, the 13 on the chain with fewer shift cycles, and a chain report written by the ECO.
     - Scan shift through both chains of the ECO's final netlist with the ECO's chain report; the floorplan check
       (chain balance) on the ECO's routed DEF.
   * - E3
     - New logic cells appear in no kept item, so naming each under ``except`` would fail the frozen check, and a
       1.0 gate swept by the ECO would show as removed.
     - medium
     - ``except`` names only what the clock tree reports (the gate, its leaves, the new flops). New logic is bounded
       by goals on cells added, moved and nets rerouted, and nothing of 1.0 is swept or moved.
     - Sign-off's frozen and goals checks on the ECO layout.
   * - E4
     - A frozen start on the router's database cannot be read by the sign-off tools.
     - medium
     - The start is the 1.0 routed DEF, which ``make`` rebuilds unchanged.
     - Sign-off's frozen check runs and passes on the ECO layout.
   * - E5
     - Some channel is always integrating, so a floor write cannot be placed between integrations, and a comparison
       loaded during the multiply steps would pair old fractions with a new floor.
     - medium
     - The comparison flop loads on the edge that loads prompt's metric and the fractions, and the interface page
       states that a write meeting a dump gives each record either value for all its flags.
     - ``+test=max_rate`` writes the floor in the middle of a burst of 16 dumps, and each record is checked against
       the model's outcome with the old or the new floor.

Release 2.0
-----------

The plan of release 2.0, release 1.1's function laid out anew on a core at 65% utilization as the level
``corr_chip_compact``, was read against the requirements and the 1.x design as built, before work on the derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The core was sized from the cell area of the core-size run (852,000 um2). The placed 1.0 design holds 870,304
       um2 with the reset and scan-enable trees, so with the floor logic about 874,000, and the planned core would
       read about 66% placed and near 69% routed, with the die over its goal.
     - serious
     - Core and die-area goal from 874,000 and 802,106 um2 at 65%: a 1,606 um core and a die of at most 2,326 um
       square. Utilization is read on the placed DEF before the clock tree and must lie within 64% to 66%; a first
       placement over about 877,000 um2 of cells sends the core back to be recomputed.
     - The floorplan check's utilization range on the compact level's placed DEF (``make check-floorplan
       LEVEL=corr_chip_compact``, in CI and in ``make signoff``); sign-off's die-area goal. First placement: 873,019
       um2, 64.9% (run record "Release 2.0: the compact die").
   * - C2
     - Accumulator channels narrowed to 130 um would hold a 1.x channel's 52,400 um2 of cells in 90 um of rows, 77%
       full before the clock tree and the macros' hold buffers.
     - serious
     - The channels keep 170 um, and the floorplan check takes the channel width from the level's settings.
     - Channel densities at placement on the compact level: 59.0%, 57.2% and 60.1%, each under 70% (the placement
       report, ``channels.rpt``); the floorplan check's channel widths.
   * - C3
     - Rows stop 20 um from every macro, so about 1.5 mm2 of rows remain and the mean cell density is about 57%. 1.x's
       density target of 0.60 would spread the cells nearly evenly, push strip registers out of their channels and
       spill datapath cells into them.
     - serious
     - The compact level has its own placement density (0.68, from the measured 1,499,634 um2 of rows). Channel
       densities, the adder-tree hot spot and the worst macro-to-register paths are judged on the placement and
       global-route maps before detailed routing.
     - The placement run's channel densities, global route of the placed design (``make channels``), and the worst
       path from each accumulator macro at placement (1.34 to 1.38 ns to spare, ending in its own strip), recorded
       before detailed routing in the run record.
   * - C4
     - The reset-tree rebuild, routed hold repair of more than one round, the placement density and the floorplan
       check's channel width live in scripts that every level uses. Changing them would change the 1.0 routed DEF,
       which the 1.1 ECO starts from and its frozen check compares with.
     - serious
     - A settings file for each level (``flow/levels``). A shared script takes a new setting only with a default
       that keeps 1.x's behaviour.
     - ``make route`` and ``make eco`` rebuilt the 1.0 routed DEF (0ab3ba4e) and the 1.1 ECO's (aa96b195) unchanged
       after the change; the release run compares both with their release runs, and both levels sign off again.
   * - C5
     - A station may hold 1.1 and 2.0 chips on one time mark. Each latches it at its own insertion, and a shorter
       compact tree (1.848 ns at slow on the first compact layout, against 2.008 ns) would put a range bias into one
       antenna's measurements.
     - serious
     - The time-mark register's insertion equals 1.1's within 0.1 ns at each corner (2.008, 1.250 and 0.809 ns),
       with the difference added as cells in its own clock branch (one ``buf_2``).
     - The insertion check at the three corners on the compact level's final netlist and sign-off's extraction,
       which fails outside 0.1 ns (``make insertion insertion-corners LEVEL=corr_chip_compact``), and its case with
       the target moved by 0.2 ns, which must fail (``make insertion-mark-bad``).

Release 2.1
-----------

The plan of release 2.1, the compact die with spare-cell clusters and a version field set in metal, was read
against the requirements, the 2.0 layout as built and the sign-off command's help before work on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Global placement on the compact level follows timing, and first removes every buffer that is not fixed or
       don't-touch. The spare buffers have open outputs and would go, and setup repair also takes buffers off nets
       held constant. Nothing counted the spares, so a die could reach mask without them.
     - serious
     - The clusters are inserted before global placement as fixed instances, don't-touch but for the flops, and the
       floorplan check counts each spare cell type on the placed and the routed DEF against the inserted list.
     - The floorplan check's spare count on both DEFs of the 2.1 layout (``make check-floorplan
       check-floorplan-routed LEVEL=corr_chip_compact``), 54 clusters of 18 cells on each; a copy of the placed DEF
       without cluster 7 fails it (``tests/cases/spares``, in ``make check-floorplan-case``).
   * - M2
     - The trial sets bit 0 from 0 to 1 and needs a tie-high beside that bit's tie-low. A partner inside the kept
       module drives nothing, so synthesis and the floorplan's dead-logic removal drop it, and tie repair remakes the
       version ties at their loads. The nearest tie-high is then a cluster's, up to 150 um away: no Metal1 or Metal2
       edit.
     - serious
     - The sixteen cells are don't-touch in synthesis and from the floorplan's first step, as the pads are, and each
       partner is moved beside its tie after detailed placement and fixed there. The floorplan check reads each
       pair's distance on the routed DEF.
     - The pair distances on the routed 2.1 DEF (all 1.92 um, in one row); the trial's frozen run and its ``ID``
       read (``make version-trial``).
   * - M3
     - 873,019 um2 of cells plus about 13,000 um2 of spares is over the 877,000 um2 at which release 2.0 computes
       the core again. A core of 1,611.6 um gives a die of about 5,436,000 um2, over the 5,410,300 um2 goal.
     - medium
     - 2.1 keeps the 1,606 um core and is bounded by the 66% cap alone, at most about 900,800 um2 of placed cells.
     - The floorplan check's utilization on the placed 2.1 DEF (65.2%, 881,397 um2 with 13,815 um2 of spares);
       sign-off's die-area goal.
   * - M4
     - A patch that swaps two version bits (``ID`` reads 0x40) would land with CI green, since CI ran the function
       checks only on the 1.0 and 1.1 sources, and a new file for the kept module could be missing from the design
       file that synthesis reads.
     - serious
     - The 2.1 copy has its own design file and synthesis under its own build folders, and CI runs design and bench
       on it.
     - CI's ``make signoff-function-compact`` (design and bench on ``build/mask/design.json``); synthesis reads
       the files that design file lists.
   * - M5
     - The plan asked for a copy of the trial with one cell moved, to fail the frozen check. That tests the sign-off
       command's own check, which the project does not write.
     - low
     - The moved-cell copy is dropped. The trial's own frozen run stands with its figures, and the project's own
       ``ID`` read is shown failing on the netlist without the change.
     - The trial's frozen run (cells added, moved, removed and resized all 0, one net rerouted) and the ``ID`` read
       on both netlists, with the read expecting 0x03 failing on the 2.1 netlist (``make version-trial``).

The plan of release 2.2, the floor bit as a metal-only change of the compact die, was read against the
requirements, the 2.1 RTL, the make rules, the run record and the sign-off command's help before work on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The build has 12 taps, so the flags use bits 0 to 9. A mutant that changes the floor bit above 16 taps leaves
       the 12-tap record alone and survives every bench run, and the hand-made mutant check, which fails on any
       survivor, would fail in CI on every landing. A bench built at 17 taps tests nothing, since its cases and its
       header check follow the package's tap count.
     - serious
     - No mutant at 17 taps is drawn. A unit bench of the flag word on a 17-tap copy of the package shows that the
       bit is not built there.
     - The hand-made mutants of the floor bit at 12 taps, each caught (``make floor-bit-mutants``, in CI); the
       17-tap unit bench (``make flag-word-17``, in CI).
   * - F2
     - The record word register loads only when the framer has taken the last word, while the field count moves on
       as soon as the low phase word is loaded. Gates that OR the floor bit into the register's data pin when the
       field count reaches the flags would set bit 15 of the phase word still waiting there.
     - medium
     - The bit joins the word ahead of its load enable: the OR gate feeds the ``a22oi`` that selects the flags field
       into bit 15, whose other input is the field decode.
     - Sign-off's equivalence of the 2.2 layout with the 2.2 synthesis; the bench's floored records on the 2.2
       routed netlist (sign-off's gate-level simulation).
   * - F3
     - The router moves neighbouring wires and clock trunks whatever their wire type, so a change of about ten nets
       through crowded gcells reroutes many more, and the goal set from the change list fails. A moved trunk would
       also change the insertion of every sink below it.
     - medium
     - Every other net is held as special wiring in a scratch session from the 2.1 DEF, only the changed nets are
       routed, and their wires are spliced back. The goal is the change list's nets. The slew item is dropped; its
       margin stays listed for a base-layer revision.
     - Sign-off's frozen run (cells added, moved, removed and resized 0; nine signal nets rerouted, and VSS for the
       ring step of F6, against the goal of ten); the insertion at three corners compared sink by sink with 2.1's
       (``make insertion-compare``).
   * - F4
     - 2.1's copy holds the RTL alone, and 1.1's cases come from the patched generator. A 2.2 patch with bench,
       model or case hunks cannot apply to it, so making the 2.2 copy stops.
     - medium
     - The 2.2 copy is made of 2.1's RTL and 1.1's patched bench, model and model tests, the patches apply there, and
       the cases are generated again, expecting version 0x03.
     - CI's function checks on the 2.2 copy (``make ci-metal``: design and bench on
       ``build/compact_eco1/design.json``).
   * - F5
     - The make rules treated only ``corr_chip_eco1`` as an ECO level, so with the new level the sign-off rule would
       rebuild a fresh layout, and the checks would read the placed netlist and placement log, judging 2.1's layout
       or a new one, never the ECO's.
     - low
     - Being an ECO is a setting of each level (``LEVEL_ECO``).
     - Every project check at ``corr_chip_compact_eco1`` on the ECO's DEF and netlist in the level's recorded run.
   * - F6
     - The VDD and VSS rings stand 4 um apart, and on their TopMetal2 sides they run side by side for 1,634 um: two
       gaps under the kit's 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR).
       The kit's deck, and so the sign-off command's DRC, does not report them, since the wide line's own edge
       shields the gap.
     - serious
     - 2.2's metal-only change moves the VSS ring's TopMetal2 sides 1 um toward the core, with their TopVia2 arrays
       and port shapes, and lengthens its TopMetal1 pad straps to them. 3.0's floorplan draws the rings 5 um apart.
       The project checks the rule without shielding at every level. Releases 1.0, 1.1 and 2.1 keep the gaps,
       listed as known misses.
     - ``make wide-space`` among each level's checks (0 gaps at 2.2 and 3.0, 2 at the other levels) and ``make
       wide-space-bad`` (in CI): a drawn pair of wide lines 4 um apart must fail and a clean one pass.

Surviving mutants
-----------------

Sign-off's mutant check draws 30 changes from the whole RTL and 20 from its control logic, and runs the bench
against each. The survivors of the draw on the current RTL are below, with the reason that no bench run at the
ports catches them. The draw on the release 1.1 RTL, with the patched bench, leaves the same five (26 of 30 and 19
of 20), since it takes none of its mutants from the floor logic. Fifteen mutants of the floor logic written by hand
(the write decode both ways, a lost reset, the read-back at 0, a stuck floor bit, the comparison inverted and as
``<=``, the comparison loaded every cycle, never or on the early tap, the sum or difference flags not floored, the
old version, floor bit 23 ignored, and the floor compared live at each pair) are each caught by the patched bench
(``make eco-floor-mutants``, which CI runs). Five of them are caught by one run only: a stuck floor bit and ``<=`` by
``epochs_strobe``, the unfloored sum flags by ``reset_tap``, floor bit 23 by ``time_mark`` and the live comparison
by ``max_rate``. The bench holds at most 12 runs and may not force a signal inside the design, so a run with a
fault injected on a memory's output is not possible there.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no port test shows it
   * - 3 (all)
     - The port-A command of sample-buffer memory SBUF1 stuck at the port-B command during BIST (the collar's
       command echo).
     - With fault-free memories the echo repeats port B's March C- on port A. Port A's own pass has already made
       those reads and writes, so the fail, done and pass bits are unchanged. Only a fault that shows on port A while
       port B is under test would tell the two apart. A stuck output bit on either port does not: port B's own pass,
       or port A's, then fails SBUF1 with or without the mutant.
   * - 16 (all)
     - Bit 26 of the core cycle count that a time-mark record carries stuck at 0.
     - The count starts at 0 when ``rst_n`` is released and counts once a core cycle, so bit 26 is first set after
       2^26 cycles, 0.497 s of chip time. The bench simulates about 0.5 to 1 ms per second of wall time against a
       40 s limit per run, so no run reaches it. Every run that checks a mark compares all 32 bits of the count
       with the bench's own count, and ``CORE_CYCLE`` is read and compared in full.
   * - 18 (all)
     - The ``scan_en`` pad's output stuck at 0.
     - In the RTL ``scan_en`` only drives the clock gates' test enables; the chains are stitched in the layout. The
       mutant shows only while ``scan_en`` is 1, and then the RTL loads each register's functional input while the
       final netlist shifts chain data, so a bench run with ``scan_en`` at 1 would pass on the RTL and fail on the
       netlist. The scan shift simulation on the final netlist (``make scan-shift``) exercises ``scan_en``.
   * - 28 (all)
     - The test enable of strip 2's entry clock gate stuck at 0.
     - As for mutant 18: the test enable matters only while ``scan_en`` is 1. The test-mode phase of
       ``+test=reset_chip`` runs with ``test_mode`` at 1 and ``scan_en`` at 0, and checks the clocks, resets, ring,
       TAP and result port in that mode.
   * - 108 (control)
     - The dump's record-start condition inverted.
     - At 12 taps the dump has one tap buffer, and strip 0 has free port cycles in every slot, so the first tap
       arrives long before the second header word is needed. The mutant only lets a header leave earlier: in the
       workload, max_rate and epochs_strobe runs the records kept their content, length and order and started 0 to
       80 core cycles earlier. The interface page sets no latency beyond leaving as soon as the port is free, so
       the ports cannot tell. The check that a record is never split holds what this logic protects.

The draw on the release 2.2 sources differs, since ``flag_word`` joins the RTL. The sign-off configuration of that
level simulates the sample buffer's two-port memory with a model of its own
(``tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v``), which raises an error when both ports reach one word on the
same edge and either writes, since the memory's data sheet says that it has no conflict handling. Functional use
never does this: port A only writes blocks that the dump has finished with, and in all 12 runs the nearest write and
read of one word were 170 ns apart. With it the collar's command echo on SBUF1 is caught by ``+test=mbist`` (the
port-B pass writes port A too), and the draw catches 26 of 30 and 19 of 20. Its survivors are 17, 19 and 108 above
(mark count bit 26, the ``scan_en`` pad, the record start) and two new ones:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no port test shows it
   * - 8 (all)
     - The flags clock gate's test enable stuck at 1, so the flags and floor registers load every cycle.
     - Their inputs, the metric unit's flags and ``below_floor_q``, change only while the dump forms the metrics,
       and the next dump cannot start before the record has left. From the flags edge until the flags word is
       loaded the registers therefore take the values they hold. The runs with floor writes that meet a dump
       (``reset_tap``, ``max_rate``) pass with it.
   * - 30 (all)
     - Bit 10 of ``flag_word``'s OR stuck at 0.
     - At 12 taps the five pairs set flag bits 0 to 9 only, so bits 10 to 14 of the flags register are always 0
       and the OR passes them unchanged. The bit would show only at 13 taps or more.

The plan of release 3.0, power recovery on the compact die by clock gating, was read against the requirements, the
2.2 RTL, the bench generator, the review table and the sign-off command's help before work on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Every macro's read data returns to its BIST collar through the owning unit's pin register. Gated on slot and
       dump cycles alone, a pin register holds a stale word during March C-, so a good memory fails or a stuck bit
       hides. A request synchronizer behind a gate that runs only in BIST never sees the request.
     - serious
     - The registered BIST enable joins the enable of every macro's pin register (strips, sample buffer ports A
       and B, channel state). The controller's request synchronizer, acknowledge and state stay on the core clock.
     - BIST on the final netlist passing and failing with the stuck bit on ACC3 (``make bist-netlist bist-stuck``);
       the bench's ``+test=mbist`` on RTL and both netlists; the pin registers load where 2.2's took a new value
       (none is among the held registers of ``make lockstep``).
   * - G2
     - ``flip_valid`` and ``header_valid`` are one-cycle pulses that load the dump's pending, bank, settle and header
       registers while it is idle. With the dump's clock off they are lost and the state never leaves idle, and a
       pending dump survives a datapath reset.
     - serious
     - Only the record pass's data registers and the metric unit's magnitude steps are gated, each enable including
       the datapath reset. The event and schedule registers stay on the core clock.
     - The bench's 12 runs on RTL and both netlists (every run dumps epochs, and ``reset_tap`` and
       ``reset_datapath`` reset mid-epoch); ``record_fields_loaded`` and ``magnitude_steps_loaded``; the dump's
       hand mutants in ``make gate-mutants``.
   * - G3
     - The sample buffer's read side holds the block-count and overrun synchronizers and the write, take, read and
       sample counts. Stopped in free cycles, ``block_ready`` never rises, the reload after a datapath reset does
       not run, and a mark records a stale sample count.
     - serious
     - Only port B's pin register is gated (reads and BIST), and port A's (BIST). No synchronizer stage and no
       register that waits for an event is behind a gate.
     - The bench's capture, reset and time-mark runs; sign-off's crossing check at the level; the port gates' stop
       assertions and hand mutants.
   * - G4
     - The state prefetch leads a slot by 13 cycles and channel 15's last tree sums and strip pass lag the last
       buffer read. Stopping the datapath in all 64 free cycles cuts both, and the recovery estimate rests on it.
     - serious
     - Each group's enable comes from its own stage timing: the code NCO's slot-step register gives the datapath
       steps 3 to 17 of every active slot, and a strip's busy and step registers its read, add and write groups.
       The power goal is set from the corrected estimate.
     - The bench's 12 runs; ``make lockstep`` with every held register listed and covered by
       ``tree_words_clocked``, ``slot_state_clocked`` or ``write_data_loaded``; a window three cycles short fails
       ``tree_words_clocked``; ``reset_pulse`` in ``make lp-defects`` pulses ``rst_n`` while blocks run, and
       ``reset_between_edges`` between two ``core_clk`` edges while blocks run and after a time mark, with every
       assertion on.
   * - G5
     - The 2.2 draw meets its bar exactly, and each new gate adds enable mutants that only add loads, which the
       command's proof may leave undecided. CI had little room for a fifth level.
     - serious
     - Few, coarse gates with shared, registered enables; stop assertions for each gate, and a gate-level assertion
       that a gated clock rises only after an edge with its enable or test enable high; the draw runs on the first
       3.0 RTL. CI adds the copy's design and bench checks, the gates' hand mutants, the lock-step run and the level
       through placement.
     - The sign-off draw on the 3.0 sources (26 of 30, 18 of 20; survivors below); ``make gate-mutants`` (44 of 44
       caught, in CI); CI's time on a clean clone.

The sign-off draw on the 3.0 sources with the five mends, in the level's recorded run, catches 26 of 30 and 18 of
20. Its survivors are 2.2's 19 and 30 (the ``scan_en`` pad, flag_word's OR bit 10), 2.2's survivor 8 as number 9 (a
clock gate's test pin held at 1, here the flags gate's), number 22 in the aiding product of the gain mend, and two
in the control draw. The draw on the 3.0 sources before the mends also caught 26 of 30 and 18 of 20, with 2.2's
survivor 17 (mark count bit 26) where the mended draw has 22.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no port test shows it
   * - 9 (all)
     - The flags clock gate's test pin stuck at 1 inside its wrapper.
     - As for 2.2's survivor 8, the flags and floor registers then take the values they hold. The sign-off draw
       simulates the mutated design as Yosys writes it, without the RTL's assertions, so ``gate_follows_enable``
       cannot answer it there. The same change on every gate's test pin is caught by that assertion in the
       project's own hand mutants (``make gate-mutants``, G43).
   * - 22 (all)
     - Bit 0 of one upper digit of ``AID_GAIN`` (bit 4, 8 or 12) held at 0 in the aiding product's OR chain.
     - The runs that aid a channel all set ``AID_GAIN`` to 0xD4C7, and only bit 12 of the three is 1 there. The
       ring and register runs write other gains with no channel running. The gain mend's own run,
       ``aid_gain_write``, alternates 0x7FFF and 0x8000 and catches the change on each of the three digits
       (``make mend-mutants``).
   * - 103 (control)
     - Strip 0 collar's command issue inverted.
     - The collar then sends no command to its macro during the march and commands while idle, which the macro
       ignores without its BIST enable. No read reaches the collar's compare, so nothing fails, and with fault-free
       memories BIST passes. Only a faulty ACC0 would show it, and the bench cannot force one. The collar's
       assertion ``command_issued`` catches it in the project's hand mutants (G44), but not in the sign-off draw,
       which runs without the RTL's assertions.
   * - 110 (control)
     - The dump's record-start condition inverted.
     - 2.2's survivor 108, argued above.
