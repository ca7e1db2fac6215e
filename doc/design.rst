Mullingar-CORR design
=====================

Mullingar-CORR is the correlator of a GBAS reference station. One chip serves one antenna and tracks GPS L1 C/A on
16 channels, and a station runs four chips from one core clock, one time mark, one reset and one register ring. The
chip is built in IHP SG13G2 with the kit's standard cells, I/O pads and SRAMs, as one flat level, ``corr_chip``,
of about 31,000 cells and nine SRAM macros inside a 52-pad ring with seal ring and fill. What is seen at the pins
and registers is specified in the interface page. This page explains how the chip is built and derives its main
sizes and margins.

Data flow
---------

Samples come from the ADC at 45.012 MS/s on ``adc_clk``. Capture packs eight samples into a 64-bit word and writes
it into the sample buffer, two 256x32 two-port macros side by side, so one address holds eight samples and the
buffer holds 32 blocks of 64 samples. Port A is written on the ADC clock and port B read on the core clock. Gray-coded
block and sample counts cross between the two clocks.

The core clock is 135.036 MHz, three times the sample rate, so a block arrives every 192 core cycles. The sequencer
gives each channel an 8-cycle slot per block, and in each cycle of its slot the channel reads one buffer word and
processes its eight samples as eight lanes. 16 slots take 128 cycles, and the other 64 absorb the phase between the
two clocks and carry the epoch dumps. The throughput is therefore 16 x 45.012 = 720.2 channel-samples per
microsecond, whatever ``NUM_TAPS`` is.

For one cycle of one channel the datapath does the following:

1. Carrier wipe-off. Each lane takes the channel's carrier phase plus k times its frequency word, looks up a
   5-bit sin/cos table and forms the complex product with its sample.
2. Code and taps. The code NCO gives each lane its position in 1/64 chip within a four-chip window kept by the C/A
   generator. Each chip-shape tap reads the window at the lane's position plus its offset, and the strobe tap
   gives -1, 0 or +1 from its pulses about the nearest chip edge.
3. Adder trees. 2 x (``NUM_TAPS`` + 1) trees sum the eight lanes for the I and Q of every tap, 26 at the
   twelve taps that the first synthesis chose (43,391 cells at 16 taps, 38,860 at 12, against 31,000 planned).
4. Pre-sums. Each tree output accumulates over the slot's eight cycles, and at the end of the slot the pre-sums move
   into a holding bank that drives the pre-sum bus to the six accumulator strips.
5. Accumulation. During the next slot every strip reads, adds and writes back its taps' 24-bit accumulators.

Word widths
~~~~~~~~~~~

The widths follow from the 4-bit samples and the 3-bit table amplitude.

.. list-table::
   :header-rows: 1

   * - quantity
     - largest magnitude
     - width
   * - wiped-off sample, ``8 x 7 + 8 x 7``
     - 112
     - 9 bits signed
   * - tree output, eight lanes
     - 896
     - 11 bits signed
   * - pre-sum, 64 samples
     - 7,168
     - 15 bits signed
   * - accumulator, 704 blocks of 1 ms
     - 5,046,272
     - 24 bits signed (limit 8,388,607)

An integration longer than 1,170 blocks (1.66 ms) could wrap an accumulator on a full-scale input. That only happens
when a bank flip is postponed for a long dump, and noise-like input stays far below full scale.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - use
   * - ACC0 to ACC5
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - strip s holds taps t with t mod 6 = s, at address {bank, channel, t div 6}. At 16 taps strips 0 to 4 hold
       three words per channel and strip 5 two, so each strip uses at most 3 of its 4 slot cycles for reads and 3
       for write-backs
   * - STATE
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - four words per channel: read two slots ahead of the channel's slot and written back after it, 8 port cycles
       in each 8-cycle slot
   * - SBUF0, SBUF1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - samples 0 to 3 and 4 to 7 of each word; 32 blocks

The macros' clock-to-output is 5.3 ns at the slow corner against a 7.405 ns period, so every data output is
registered at the pins with no logic in that cycle. Their input hold at slow is about 1.05 ns, so the flow adds hold
buffers on their inputs.

Result port load
~~~~~~~~~~~~~~~~

An epoch record is 96 header bits and 48 bits for each of the 17 taps, 912 bits in all, so 16 channels send
14.6 kbit per 1 ms epoch. The port moves 4 bits per ``res_clk`` cycle, 135 Mbit/s, so the epoch records load it to
11%. The bench runs the code at up to five times its nominal rate to shorten an epoch to about 0.2 ms, which loads
the port to 54%.

Register ring timing
~~~~~~~~~~~~~~~~~~~~

Each chip forwards a frame 96 ring cycles after its first bit arrives. The frame is complete after 48 cycles, which
leaves 48 cycles (1.92 us) to execute it. The slowest command is a channel-state write merged into a write-back or a
state read that waits for a free port cycle, both within one block period (1.42 us) plus two synchronizer crossings
each way (about 0.2 us).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - drives
   * - ``core_clk``
     - south pad
     - 7.405 ns (40 ns in shift)
     - datapath, memories, BIST
   * - divided clock
     - gate after the divider register
     - 29.62 ns
     - result output registers
   * - ``res_clk``
     - output port, from the divided clock
     - 29.62 ns
     - forwarded to the station
   * - ``adc_clk``
     - west pad, asynchronous
     - 22.216 ns
     - capture and buffer port A
   * - ``ring_clk``
     - north pad, asynchronous
     - 40 ns
     - ring stage
   * - ``tck``
     - south pad, asynchronous
     - 100 ns
     - JTAG TAP

The station releases ``rst_n`` on a core clock edge, and we time that release as a synchronous input with recovery
and removal checks, so all four chips leave reset on the same edge. The 2-bit phase counter that starts there is the
divider of ``res_clk`` and the enable of the time-mark register, which therefore samples a mark at phase 3 of a
window launched at phase 0. That gives the mark path a 4-cycle setup and 3-cycle hold exception, which an RTL
assertion on the enable backs.

The divider is clocked from the core trunk near its root, so that the divided tree also ends inside the insertion
cap. In test mode a clock mux replaces the divided, ADC, ring and JTAG clocks by ``core_clk``, and every reset
synchronizer passes ``rst_n`` straight through. That bypass is a kit mux cell, like the clock muxes, so that the
case analysis on ``test_mode`` holds it in ``func`` and ``mbist``. The crossing check then sees ``rst_n`` and the
capture reset reach only the two-flop reset synchronizers of the ADC, ring and JTAG domains, and checks them as
reset crossings.

Modes
~~~~~

``func`` is the functional mode. ``shift`` has ``test_mode`` at 1, ``core_clk`` at 25 MHz and every clock derived
from it. ``mbist`` has the clocks of ``func`` with the BIST enable register held at 1 by case analysis.

The layout is repaired in ``func`` and ``shift`` together: in ``shift`` the TAP and the port registers are clocked
by ``core_clk`` through its whole tree and the clock muxes, about 2 ns at the slow corner, while the tester may
change any input at that edge, so their inputs need hold delay that ``func`` never asks for. ``mbist`` times the
same clocks as ``func`` and is judged at sign-off.

Floorplan
---------

.. code-block:: text

    north: ring in | time mark, reset | ring out
   +-----------------------------------------------------------+
   | STATE (R0, pins down)            |       ring, config      |
   | NCO, C/A generator, tap select   |  ACC5 R0                |
   |                                  |  ch2: strips 4, 5       |
   | wipe-off lanes, adder trees,     |  ACC4 MX                |
   | pre-sums --> pre-sum bus ------> |  ACC3 R0                |
   |                                  |  ch1: strips 2, 3       |
   | SBUF1 (R0, pins down)            |  ACC2 MX                |
   | ch: ADC capture, read registers  |  ACC1 R0                |
   | SBUF0 (MX, pins up)              |  ch0: strips 0, 1       |
   | TAP, BIST controller             |  ACC0 MX                |
   |           clock entry            |  dump, metrics, framer  |
   +-----------------------------------------------------------+
    south: JTAG | core_clk | test            east: results (south half)

Data flows from the ADC pads on the west through the buffer and the datapath in the west half to the accumulator
column on the east and out of the result pads on the east. The six accumulator macros stand flush with the east core
edge in three facing pairs. Each pair shares a 170 um channel that holds both strips' entry, read, add and write
registers, their BIST collars and the hold buffers of the macro inputs. The review showed that a 100 um channel would
be close to 90% full, and a 170 um channel gives about 700 horizontal tracks on Metal3 and Metal5 at the platform's
0.48 um pitch. The pre-sum bus is registered once in the datapath and once at the channel entry, and each channel
receives only its two strips' pre-sums.

The sample-buffer pair sits on the west edge beside the ADC pads with the capture logic and the read registers in its
shared channel. The state macro lies along the north edge of the west half, pins down, over the NCO and code logic.
Macros have a 20 um halo, and soft blockages keep the placer out of the channel mouths until the strip logic is
placed. Every macro is placed R0 (pins down) or MX (pins up), so its Metal4 supply stripes stay vertical and are
crossed by horizontal Metal5 straps.

The core started as a 1,700 um square. At 12 taps the placed cells take 850,700 um2 and the macros 802,100 um2, so
50% utilization gives a 1,816 um square core. With 180 um pads, 70 um bond pads, a 70 um seal-ring offset and 40 um
for the core ring, the core sits 360 um inside the die edge, and the die is 2,536 um square.

Power grid
----------

The peak workload is 16 channels on noise-like input, every tap active and results streaming. We estimated 100 mW at
the typical corner (60 mW of logic and 40 mW of macros), so the grid is designed for 125 mW at 1.25 times peak, or
104 mA on each rail. The first sign-off run measured 60.9 mW for the bench's workload on the routed netlist, so the
grid has margin; its static drop was 0.23% (2.8 mV) against the 1.6% held at the workload's own power.

The drop limit is 2% of 1.2 V, 24 mV per rail at 1.25 times peak. Static drop scales with the load current, so the
sign-off check, which runs at the workload's own power, is held to 1.6%. We share the 24 mV out as 4 mV from the pads
to the core ring, 10 mV across the ring and the top mesh, 6 mV in the via stacks and Metal1 rails, and 4 mV in the
macro straps. Current density is held to 70% of the technology LEF's DC limits at the same load.

.. list-table::
   :header-rows: 1

   * - layer or cut
     - LEF limit
     - 70%
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - TopVia2
     - 10 mA a cut
     - 7 mA
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA

Six VDD and six VSS pads carry the core supply, one pair mid-edge on each side and a second pair on the north and
south edges, so a pad carries about 17 mA at 1.25 times peak. A pad connection that carries 30 mA needs at least 3 um
of TopMetal2 and 31 TopVia1 cuts where it changes layer, and we size every pad strap for 30 mA.

The grid is a core ring on TopMetal1 and TopMetal2 joined to each supply pad by a strap at least 10 um wide,
TopMetal1 (vertical) and TopMetal2 (horizontal) straps about 10 um wide at about 75 um pitch for each net, Metal1
followpins joined to TopMetal1 by via stacks, and Metal5 straps across every macro on its VDD!, VDDARRAY! and VSS!
stripes, joined up to TopMetal1.

The VSS ring lies 4 um from the core and the VDD ring outside it. At releases 1.0, 1.1 and 2.1 the two stand 4 um
apart, and on the TopMetal2 sides, south and north, that is under the kit's 5 um beside a TopMetal2 line wider than
5 um over a run of more than 50 um (TM2.bR), which the kit's deck does not report (section Supply ring space of
Release 2.2). Release 2.2 moves its VSS sides 1 um toward the core in metal, and release 3.0's floorplan draws the
rings 5 um apart (section Supply ring of Release 3.0).

The IR and current maps of the first routed layout set the rest. The drop at 1.25 times the measured peak was 2.6 mV
on VDD and 3.3 mV on VSS, mostly on the way from the pads through the ring and the top mesh; the stacks from the
Metal1 rails to TopMetal1 carried under 3% of their vias' limit, while at 10 um wide each took about 20 vertical
tracks of Metal2 and Metal4 on every row under a stripe. The stacks now have six cuts a layer: global route gained
16% of capacity on Metal2 and Metal4, and the drop rose to 3.4 and 3.9 mV. The top mesh keeps its 10 um at 75 um,
since it carries the drop that matters and TopMetal1 and TopMetal2 need its metal for their 25% minimum density;
the six supply pairs keep their places, since each pad carries 5.6 to 8.9 mA, under 27% of its connection's limit.
The run record "Power grid: maps and sizing" gives the maps before and after.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - register to register, slow corner
     - 7.405 ns less 0.222 ns of uncertainty and 5% derate
   * - macro output to register
     - 5.3 ns of clock-to-output leaves about 1.2 ns for wire and setup
   * - ``adc_i``, ``adc_q``
     - input delay 9 ns of 22.216 ns, minimum 0 ns
   * - ``time_mark``
     - input delay 13 ns of the 29.62 ns window (4-cycle exception), minimum 0 ns
   * - ``ring_*_in`` and ``ring_*_out``
     - input 18 ns, output 20 ns of 40 ns, minimum 0 ns
   * - ``rst_n`` release
     - input delay 4 ns against ``core_clk``, minimum 0 ns (recovery and removal)
   * - ``res_data``, ``res_frame``
     - output delay 13 ns against ``res_clk``, minimum 0 ns
   * - insertion, ``core_clk``
     - at most 3.5 ns at slow (target 3.0 ns), pad to every flop and SRAM clock pin

The pad budgets are pin timing, so each domain's clock insertion counts against them. Input minimums of 0 ns mean
hold buffers on the ADC, ring and reset inputs. All four chips latch a measurement on one time mark, so any spread of
insertion between chips becomes range error; the cap keeps it bounded.

Test
----

Every flop is a scan flop in two balanced chains (``scan_in[1:0]`` to ``scan_out[1:0]``), stitched by placement after
the first global placement and shifted at 25 MHz on ``core_clk``. Lockup latches sit wherever a chain passes between
clock trees, and each chain ends on a ``core_clk`` flop that has a reset. A synchronizer's first stage never feeds
a lockup latch, since the latch would be a second load on it, and ``scan_en`` has its own buffer tree. Register banks
with a load enable use clock gates from the RTL.

The BIST controller runs March C- on all nine macros through their BIST ports, both ports of each two-port macro, at
speed on ``core_clk``. JTAG instructions start it and read its result.

Verification
------------

The interface page and the Python reference model in ``model/`` come first. The top testbench is written from the
interface page and checks result records against the model's. Its twelve runs include a sustained peak workload
that measures the throughput from the records at the ports and gives the activity for power.

Hand-off
--------

``make handoff``, which ``make signoff`` runs last, collects the views of the signed-off layout in
``build/handoff``: the sealed and filled GDS, the routed DEF and netlist, sign-off's extraction at each corner, a LEF
abstract, an SDC for each mode, the pad order, and the reports of the grid at 1.25 times peak and of BIST on the
final netlist. The hand-off notes list each view with its target, and give the pad order,
the grid as built, the IR and current-density basis, BIST, scan and the clock insertion at each corner.

The chip is one flat level with its own pad ring, so the abstract serves a board or package flow, not a larger die,
and no timing model is handed off. The extraction holds no wire for the 34 nets from each signal pad's pin to its
port, where the bond pad covers the pin.

Release 1.1: the prompt floor
-----------------------------

A channel that is searching, or has lost lock, has a prompt metric made of noise, and fractions of it flag every
pair at every epoch. Release 1.1 adds ``METRIC_FLOOR`` (0x00E): below the floor every flag of the record is clear.
Release 1.0 is signed off, so the change is an ECO on its routed database, and the 1.0 RTL, constraints and flow
scripts stay as they are. ``make`` rebuilds the 1.0 layout and applies the change on top of it.

Change
~~~~~~

The floor register sits in ``config_regs`` with a clock gate of its own, like every other register there. In the
metric unit one flop takes ``mP < floor`` on the edge that loads prompt's metric and the fractions, and gates every
flag bit as it is formed. The comparison therefore sees the floor and fractions of one moment, which gives the rule
on the interface page that a write meeting a dump lands whole in one record or the next. The RTL, model, bench and
case changes are patches in ``eco/``, which ``make eco-src`` applies to a copy in the build folder. The 1.0 bench
keeps running on the 1.0 RTL.

The patch netlist
~~~~~~~~~~~~~~~~~

Synthesis of the patched RTL restructures logic far from the change. Its cell count and its worst path at synthesis
both move, so its cones could not be copied into the 1.0 database without replacing most of it. We write the change
instead as a small RTL module, ``eco/floor_patch.sv``, whose inputs are 1.0 register outputs and the present
next-state nets of the 40 registers it changes, and whose outputs are their new next states. The 24 read-back bits
of ``response_q`` become ``old | (read_floor & floor)`` and the two version bits flip at ``ID``. Each of the 16
flags becomes ``old & !(below_floor & writing_this_flag)``. The floor flops, their gate and the comparison flop are
inside the module, in the chip's hierarchy, so they take the names that synthesis of the patched RTL gives.

Two details were not obvious. The kit's flops reset only to 0, so ``prompt_q``, which resets to 1, holds its
complement in the 1.0 netlist, and the patch reads it inverted (``scripts/eco_patch.py`` checks that the port table
says so). And the patch is mapped for a 2 ns clock, because its cells sit on long wires and below a deeper clock
than synthesis sees. At 7.4 ns the comparison came out as a 20-gate ripple that missed setup by 8 ns once placed.

``make eco-prove`` splices the patch into the 1.0 synthesized netlist and proves the result equal to the patched
RTL. Sign-off then proves the routed ECO netlist against the patched RTL's own synthesis and against the RTL.

Cells and sizes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - what they are
   * - patch netlist
     - 183
     - 24 floor flops and the comparison flop (as scan flops), the clock gate, a tie cell, the comparison, the
       decode, the read-back and version bits and the flag gating
   * - tree leaves
     - 9
     - three clock buffers under the gate, three ``rst_n`` and three ``scan_en`` leaves, eight flops each
   * - branch and fanout buffers
     - 102
     - on every net that reaches a new pin more than 150 um from its driver, or that the new pins would take over the
       fanout limit of 8
   * - delay cells
     - 2
     - scan inputs where a chain enters the floor register
   * - total
     - 296
     - the estimate before layout was 200 to 350, the ECO's goal is at most 350

The branch buffers are the largest share. The floor register stands beside the prompt metric's register, so the
comparison is short, and the long wires fall on the register's load from ``command_wdata_q`` and on its read-back
into ``response_q``, which have a whole cycle each. Each such wire gets a buffer beside its driver, so that neither a
1.0 register nor a small patch cell drives 400 um of wire. Two 1.0 registers, ``step_q[0]`` and ``pair_q[1]`` of the
metric unit, already drove eight pins, so one of their pins joins the new ones behind a buffer.

The new nets and the 1.0 nets that gain or lose a pin come to 482 (sign-off's ``nets_rerouted``). We estimated up to
350 new nets and about 160 touched 1.0 nets (110 register outputs read, 40 next states, the tree and chain nets),
and the goal is 510.

Clock, reset and scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty fanout limit of 8 holds on clock nets too, so the gate drives three new ``sg13g2_buf_16`` leaves of
eight floor flops each, grouped by position, and no tree is rebuilt. A gate and a leaf buffer add about 0.6 ns at
the slow corner. Hung from a leaf, the floor flops came out at 2.55 ns against a mean of 1.90 ns, and since they take
``rst_n`` they must stay within 0.5 ns of the mean. The gate therefore hangs from a net one level above the leaves,
which brings them to 2.39 ns, 0.495 ns after the mean. That is inside the rule by only 5 ps, and a change that adds
load to that trunk net would break it. The comparison flop is clocked like its neighbours and takes a free load of the nearest leaf.

The ``rst_n`` and ``scan_en`` trees are balanced like a clock's, so a new leaf hangs from a net that already drives
register pins. Hung near the pad, the floor flops' reset failed removal by 2.2 ns at the fast corner. The floor flops
then need no delay cell on their reset, and their data inputs are met at the fast corner by the length of their
wires from ``command_wdata_q``.

Scan and placement
~~~~~~~~~~~~~~~~~~

The 25 new flops are scan flops on ``core_clk``, split 13 and 12 so that the chains stay one flop apart: 12 floor
flops on each chain, in position order, and the comparison flop on chain 1, which had one shift cycle fewer. Each
group goes in where its chain passes nearest to it, between two flops of the core clock's ungated tree, so no lockup
latch is needed and both chains still end on ``core_clk`` flops. The chains become 4,040 and 4,041 flops with 4,040
shift cycles each, and the ECO writes its own chain report, which the scan shift simulation reads.

Every 1.0 cell is locked while the new cells are legalized, so none moves. The gates that give a 1.0 register its
new next state stand beside that register, so that its old next-state net keeps its length. Fill cells are taken
out first and put back after routing.

Route and sign-off
~~~~~~~~~~~~~~~~~~

The wires of the 482 touched nets are destroyed, and incremental global routing and detailed routing take them and
the new nets around the 1.0 wires. Global routing foresaw six antenna violations, which detailed routing cured,
and the antenna check after it found none, so no repair round was needed. Final report, stream, seal ring and fill are those of 1.0, and the whole ECO stage takes about three minutes.

``signoff/corr_chip_eco1.toml`` includes the locked limits of ``corr_chip_eco1``, the same as 1.0's. Its frozen
check starts from the 1.0 routed DEF and keeps ports, pins, pin order, outline, placement and clock tree. Only the
clock tree changes: the gate, its three leaves and the 25 new flops, each named under ``except``. The new logic
cells appear in no kept item and are bounded by the goals on cells added, cells moved and nets rerouted.


Release 2.0: the compact die
----------------------------

Release 1.1's die is 2,536 um square because the starting utilization of 50% fixed the core at RTL freeze, and its
routed layout leaves wide empty regions in the south-west and south-east. Release 2.0 is the cost-down derivative:
the same function, pads, constraints and targets, laid out anew from RTL on a core at 65% utilization, as the level
``corr_chip_compact`` beside ``corr_chip`` and ``corr_chip_eco1``. Its sources are release 1.1's: the 1.0 RTL with
the prompt-floor patch (``make eco-src``), whose synthesis (``make eco-synth``) is also the ECO level's sign-off
reference, so equivalence, the bench and the model are those of 1.1. The patch netlist, the ECO's tree leaves and
its chain splices do not carry over: the floor logic is synthesized and placed with the rest.

Settings by level
~~~~~~~~~~~~~~~~~

What differs by level is set in a file for each level in ``flow/levels``, which the top make file includes by
``LEVEL`` and the flow's configuration by ``LEVEL_SETTINGS``: the build folder and the sources and netlist that the
layout starts from, the core side and the accumulator column's place, the grid pitch, the placement density and
whether global placement follows timing, the port trees' settings and their direct branches, how the clock-tree
stage finds clock nets with data loads, the cells on the time-mark register's clock, the rounds of routed hold
repair, and the floorplan check's channel width and utilization range. ``corr_chip_eco1.mk`` takes
``corr_chip.mk``, since the ECO starts from the 1.0 layout. Every shared script reads a setting with a default equal
to 1.x's value, and ``make route`` and ``make eco`` rebuilt the 1.0 routed DEF and the 1.1 ECO's unchanged once the
settings moved there.

Core and outline
~~~~~~~~~~~~~~~~

The first placement on the planned 1,606 um core measured 873,019 um2 of cells and 802,106 um2 of macros. At 65%
those need a side of 1,605.3 um, so the core is 1,606 um (the whole sites and rows that cover it: 1,606.08 by
1,606.50 um), and with the same 360 um from the core to the die edge the die is 2,326 um square, 5,410,276 um2,
15.9% less than 1.x's 6,431,296 um2. Utilization is read on the placed DEF before the clock tree, and the floorplan
check holds it within 64% to 66% (64.8% on the final placement); the routed figure is recorded beside it.

Floorplan
~~~~~~~~~

.. code-block:: text

    north: ring in | time mark, reset | ring out
   +--------------------------------------------------+
   | STATE (R0, pins down)               |  ring,     |
   |-------------------------------------+  config    |
   | NCO, C/A generator, tap select |  ACC5 R0        |
   |                                |  ch2            |
   | wipe-off lanes, adder trees,   |  ACC4 MX        |
   | pre-sums --> pre-sum bus ----> |  ACC3 R0        |
   |                                |  ch1            |
   | SBUF1 (R0, pins down)          |  ACC2 MX        |
   | ch: capture, read registers    |  ACC1 R0        |
   | SBUF0 (MX, pins up)            |  ch0            |
   | TAP, BIST controller           |  ACC0 MX        |
   |          clock entry           |  dump, metrics, |
   |                                |  framer         |
   +--------------------------------------------------+
    south: JTAG | core_clk | test          east: results

With the column flush east and its halo, the west half is about 800 um wide, and the state macro (784.48 um) cannot
stand beside the column with room for cells between them. So the state macro stays flush with the north-west
corner, pins down, and the column stands flush with the east edge with its top 40 um under the state macro's bottom
edge, one halo for each (``ACC_COLUMN = below_state``); the ring and configuration logic sit east of the state
macro over the column's top. The column keeps its three facing pairs and 170 um channels, 1,262.68 um in all, which
leaves 219 um of rows below it for the dump, metric and framer logic. Narrower channels would pass 70% full. The
sample-buffer pair stays on the west edge 150 um above the core's bottom edge. Every macro is R0 or MX, so the
Metal4 stripes stay vertical and the Metal5 straps cross them.

The pads are the same 52, on the same edges and in the same order along each edge, at the same 90 um pitch; the
runs of each edge keep their anchors at the edges' middles and the north edge's east quarter, so the supply pairs
keep their places relative to them. ``make pad-order`` holds the compact layout's table to release 1.0's committed
one (pads, edges, cells and order) and writes the compact die's positions, committed as ``doc/pad_order_compact.rst``.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Rows stop 20 um from every macro, so the rows left for cells measure 1,499,634 um2 on the compact core, and the
cells fill 58% of them on average, against about 36% at 1.x. At 1.x's density target of 0.60 the placer would spread
the cells nearly evenly, pull strip registers out of their channels and fill the channels with datapath cells. The
compact level's target is 0.68, which lets clusters stand about 17% above the mean: the channels came out 57% to
61% full at placement, and the worst path from each accumulator macro ends on its own strip's register with 1.34 to
1.38 ns to spare. Global placement follows timing on this level (``GPL_TIMING_DRIVEN = 1``): without it the adder
trees' sum registers were pulled about 550 um toward their loads, and the last gate before each drove the whole wire
(1.7 ns at the slow corner, 11 ps of slack left routed). With it placement meets setup by 0.44 ns.

The hot spot of 1.x, where the adder trees meet the pre-sum bus at the datapath's east edge, is the compact layout's
too: global route of the placed design put 377 of 1,314 gcell edges over their adjusted capacity there, and 30, 8
and 0 in the three channels. Global routing after the clock tree leaves no edge over its real capacity, and detailed
routing converges in about two minutes.

Grid
~~~~

The grid keeps 1.x's structure and its six supply pairs: the core ring, TopMetal1 and TopMetal2 stripes of 10 um at
a 75 um pitch for each net, six-cut stacks down to the Metal1 rails, and Metal5 straps over the macros. Each pad
carries 5 to 12 mA at 1.25 times the workload, and the smaller core has fewer stripes to share it. The IR and
current maps of the compact layout at 1.25 times the workload's power (62.45 mW at typical, 77.73 mW at fast) read a
drop of 3.68 and 3.57 mV of 24 mV at typical and 4.17 and 4.04 mV of 26.4 mV at fast, about as at 1.x, since the
pads are nearer the core's centre. The worst current densities, 49.9% and 56.4% of the limit, are in cells' Metal1
supply pins in the densest rows, which the mesh pitch does not change; the stacks' vias reach 6.5% and the pad
connections 39.5%. So the pitch stays at 75 um: the maps would allow a coarser mesh, but no target needs one, and
the TopMetal2 stripes give that layer most of its 33.7% global density against the kit's minimum of 25%. The
before-and-after record is in the run record "Release 2.0: the compact die".

Fill
~~~~

The fill puts Activ and GatPoly only where no cell stands, and the compact core leaves 1.08 mm2 of that. With 1.x's
unit the die's GatPoly came to 14.00% against the kit's global minimum of 15%. The compact level takes a unit with
more GatPoly (``FEOL_FILL = poly``: a 2.9 um Activ bar and a 4.9 um GatPoly bar in each 10 by 5 um unit, 1.1 um
apart), which gives 15.91% GatPoly and 36.16% Activ (minimum 35%). Filler Activ and GatPoly never cross, since the
kit's extraction reads them as drawn layers and would find a transistor where they did.

Reset release
~~~~~~~~~~~~~

The release of ``rst_n`` into the ADC, ring and TAP reset synchronizers is bounded by one core period from the pad
with no clock latency credited. On 1.x it was the thinnest margin (+0.035 ns at 1.0, +0.008 ns at 1.1), and the
trace shows why: the synchronizers' bypass gates hang on tree leaves among far registers, and the slew and fanout
repair strung ten buffers (1.09 ns) on such a leaf net. On the compact layout hold repair also padded the tree's root
and trunk for the core registers' removal checks, about 2 ns at the slow corner, which also lay on the
synchronizers' paths. The compact level gives the loads of ``rst_n`` that reach the three synchronizers, and the
result-clock divider, whose clock comes from near the root, a branch of their own from the pad, with a repeater at
most every 400 um (``PORT_TREE_DIRECT``); the padded trunk feeds the rest. The synchronizers' paths then keep more
than 2.2 ns of their bound, and the worst recovery of the tree is +0.882 ns at sign-off, at the end of the padded
trunk (1.0: +0.035 ns; 1.1: +0.008 ns).

Clock and the time mark
~~~~~~~~~~~~~~~~~~~~~~~

The tree is built anew, as at 1.x. Four chips of a station latch the time mark at the insertion of their time-mark
register, and a station may mix 1.1 and 2.0 chips, so the compact register's insertion must equal 1.1's within 0.1
ns (3 cm of range) at each corner: 2.008 ns at slow, 1.250 ns at typical and 0.809 ns at fast. The compact tree
clocked it 0.16 ns early at slow. The clock-tree stage puts one ``buf_2`` between the register's leaf and its clock
pin (``MARK_CLOCK_CELLS``) before timing repair; a buffer's delay scales between the corners as the tree's does, so
one cell serves all three. The insertion check reports the register at the three corners against the level's
figures (``MARK_INSERTION_slow``, ``_typ``, ``_fast``) and fails outside the tolerance.

The divider of the result clock is clocked near the root of the tree, and on 1.x the tree builder typed its output
net a clock net, so the clock-tree stage moved that net's data loads behind a buffer where hold repair could pad
them. On the compact layout the builder left the net untyped, and a scan input on it missed hold by 0.07 ns at the
fast corner. This level also takes the nets into a generated clock's source cell (``CLOCK_DATA_NETS = traced``), and
a scan input there gets a delay cell of its own.

Routed hold repair runs one round, as at 1.x. Three rounds were tried on this layout: the first was undone, since
what it won weighed less than what it lost, and the second stopped the router with the fault of 1.x (LPN-0009, an
index past the last row of buffer sites). Hold meets without a second round.


Release 2.1: the compact die ready for metal-only changes
---------------------------------------------------------

Release 2.0 is the die for new builds, but it has no spare cells, and its ``ID`` version is a constant that
synthesis folds into the register read logic. A fix found in silicon would need new base layers, and a chip fixed in
metal could not tell software what it is. Release 2.1 is the compact die's mask revision: release 2.0 with spare-cell
clusters over the whole cell area and a version field set in metal, laid out anew on the same outline. It replaces
2.0 at the level ``corr_chip_compact``; release 2.0 stays reproducible from its own commit.

Sources
~~~~~~~

The function is release 1.1's, and ``ID`` still reads version 0x02. One patch (``mask/version.patch``), which make
applies to a copy of 1.1's patched RTL in ``build/mask`` (``make mask-src``), takes the version byte from a new
module, ``version_field``, that instantiates one tie cell a bit and beside each a partner of the other value:

.. list-table::
   :header-rows: 1

   * - bit
     - value
     - cell
     - partner
   * - 0, 2 to 7
     - 0
     - ``u_bitN``, ``sg13g2_tielo``
     - ``u_bitN_partner``, ``sg13g2_tiehi``
   * - 1
     - 1
     - ``u_bit1``, ``sg13g2_tiehi``
     - ``u_bit1_partner``, ``sg13g2_tielo``

Synthesis keeps every instantiated tie cell (don't-touch), so the read multiplexer takes each version bit as a
signal and nothing is folded into it. The copy has its own design file, which lists ``version_field.sv``, and its
own synthesis in ``build/compact/synth``. Sign-off's equivalence and RTL checks and the project's equivalence check
of the placed netlist compare the 2.1 layout with them, and CI runs the design and bench checks on them (``make
signoff-function-compact``). Bench, model and cases are 1.1's.

Spare cells
~~~~~~~~~~~

A cluster is 18 abutted cells in two rows, 34.1 um by 7.56 um and 256 um2:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - ``inv_1``, ``inv_4``, ``buf_1``, ``buf_4``
     - one each
   * - ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``
     - one each
   * - ``dfrbp_1`` (reset flop)
     - 2
   * - ``tielo``, ``tiehi``
     - 2 each

Every input is tied to one of the cluster's four tie cells, none of which drives more than eight inputs (the kit's
fanout limit), and every output is open. A fix cuts an input from its tie and joins the needed nets in metal. The
flops' clock pins join the core clock net ahead of the tree, so the tree builder gives them a leaf of the ungated
core tree, and their resets are tied inactive. They are not scan flops and are in no chain.

The placement stage inserts the clusters before global placement (``flow/place/spares.tcl``). Each cell is fixed,
and every cell but the flops is don't-touch, so no buffer removal or repair of placement, clock tree or routing can
take it out. The flops cannot be don't-touch, since the tree builder must connect their clock pins, and no step
removes a flop.

The grid follows from the row area. The rows between the macros' halos measure 1,499,634 um2. On a triangular
lattice of pitch 240 um (``SPARE_PITCH``) each cluster serves 49,900 um2, and a point of the rows is at most
240 / sqrt(3) = 139 um from a cluster. The lattice is laid over the whole core, and each point takes the nearest two
whole rows within 30 um (``SPARE_SEARCH``). The macros split the rows into the west region, three channels, the
strips' east ends and the rows below the column, so 15 of the 52 points find no rows, and the narrow regions'
ends lie farther than the lattice's reach. While a sample of the rows (every 20 um along every second row) lies more
than 150 um (``SPARE_REACH``) from every cluster, a cluster is added near the farthest sample, where it brings the
most uncovered samples within reach. That gives 37 clusters on the lattice and 17 added, 54 in all: 972 cells and
13,815 um2, 1.6% of the placed cell area. The farthest placed cell is 151.9 um from a cluster's centre.

The floorplan check reads the list that the insertion writes, and on the placed and the routed DEF counts every
spare cell by type against it, checks each at its inserted place with its inputs on its own cluster's ties and its
outputs open, finds the flops' clock root at the core clock pad, and reports the farthest cell from a cluster. A
copy of the placed DEF with cluster 7 taken out fails it (``tests/cases/spares``).

Version pairs
~~~~~~~~~~~~~

Each version tie must keep its partner beside it, so that a bit changes in Metal1 and Metal2 and the vias between
them. A partner drives nothing, and the floorplan's dead-logic removal would drop it and the tie repair would remake
the version ties at their loads, so the floorplan's first step makes all sixteen cells don't-touch, as it does the
pads. Global placement puts each bit's tie by the read multiplexer and its partner wherever there is room; after
detailed placement a hook (``flow/place/version_pairs.tcl``) moves each partner into the same row beside its tie,
fixes both, and legalizes the neighbours. On the routed DEF every pair abuts, 1.92 um from origin to origin, and the
floorplan check fails a pair that is not in one row within 4 um.

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The 1,606 um core and the 2,326 um die stay. Release 2.0's rule to compute the core again above 877,000 um2 of
cells does not apply to the spares: 2.1 is bounded by the 66% cap alone, at most about 900,800 um2 of placed cells.
The placed DEF before the clock tree holds 881,397 um2 of cells with the spares, 65.2% utilization; routed it is
67.9%. The macros, the column under the state macro and the sample-buffer pair stand as at 2.0, and the placement
density stays 0.68. Global route of the placed design puts the channels at 58.5%, 54.6% and 60.7% and 1,159 gcell
edges over their adjusted capacity, most of them where the adder trees meet the pre-sum bus (2.0: 1,314). Global
routing after the clock tree ends with no edge short of tracks, and detailed routing converges in under two minutes.

Wire, power and the worst path of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a die 16% smaller, release 2.0 routed 3.396 m of wire against 1.1's 3.195 m, and its workload power was 62.45 mW
against 59.57 mW. Reading its power report by instance and its routed wire by net class gave two causes:

* The tree builder drove 2.0's leaves with 760 ``buf_4`` (1.0: 219) for a leaf slew of 95 ps (1.0: 114 ps) at the
  same leaf wire and fanout. That is 1.0 mW of the 1.1 mW rise in clock power. The compact level now holds the
  tree's slew to 1.0's 0.114 ns and builds it from buffers only (``CTS_ARGS``).
* Timing-driven placement keeps each adder-tree sum register beside the logic that feeds it (median 18 um, against
  156 um at 1.x), so the register itself drives the long hop to the pre-sum bus. Register output wire grew from 768
  to 1,148 mm, 1.5 mW of sequential switching. Untimed placement ends with the same total wire and misses setup by
  3.3 ns, so this is the cost of the smaller core, and we keep it. Capping a net's timing weight at 2 left 0.3 ns
  more setup slack before the tree at equal wire.

The rest of the wire growth is the smaller core's detours round the east edge of the datapath (routed over placed
wire 1.204 against 1.173). Repair and hold buffers are not a cause: 2.0 has 3,736 repair buffers (1.1: 3,133) and 3,384 hold cells (1.1:
3,811), with less wire on both classes of net than 1.1.

2.0's worst setup path ended at a BIST collar's ``fail_q``: an ``o21ai_1`` under an accumulator macro drove a net
that the router took 924 um over the macro pair, at 2.46 ns of its 2.51 ns slew limit, a 2.23 ns step. Before
routing its slew read 1.1 to 1.5 ns and the path had 1.7 ns to spare, so neither slew repair nor timing repair had
anything to do. The compact level now repairs slew to 80% and capacitance to 90% of the cells' limits
(``SLEW_MARGIN``, ``CAP_MARGIN``), in placement and again on the global route's parasitics, where such detours show.
The before-and-after figures are in the run record "Release 2.1".

Clock and the time mark
~~~~~~~~~~~~~~~~~~~~~~~

The 108 spare flops are sinks of the core tree. With the slew held to 0.114 ns the tree has 1,888 leaf buffers,
mostly ``buf_2`` and ``buf_1``, and no inverters. Without an added cell it clocked the time-mark register 0.17 ns
early at the slow corner, as 2.0's tree did, so the clock-tree stage keeps 2.0's one ``buf_2`` ahead of the
register's clock pin. The register's insertion is then within 0.03 ns of 1.1's at each corner.

Trial metal-only change
~~~~~~~~~~~~~~~~~~~~~~~

``make version-trial`` shows that the die takes a metal-only change. A scripted ECO stage on the routed 2.1
database (``flow/eco/version_trial.tcl``) moves version bit 0's net from its tie-lo cell to the tie-hi partner
beside it, so ``ID`` reads 0x03. The partner's own net, which nothing reads, stays on the tie-lo cell, so both cells
keep a connection. Only that net's wires are destroyed, and the incremental global route and the detailed router
route it again. The flow's final report and stream write the trial's DEF, netlist and GDS as a variant of their own,
and the fill is drawn again. The sign-off command's frozen check (``signoff/corr_chip_compact_trial.toml``) compares
it with the 2.1 routed DEF, keeping ports, pins, pin order, outline, placement, base layers and clock tree, and
``make id-read`` reads ``ID`` on the trial netlist (0x03) and on the 2.1 netlist (0x02); the same read expecting
0x03 fails on the 2.1 netlist. The trial is a record, not a release, and is no part of ``make signoff``.

What changed against 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

* The version byte comes from tie cells with partners; the sources have their own copy and synthesis.
* 54 spare clusters, fixed before global placement.
* Leaf slew held to 0.114 ns with buffers only, a timing weight cap of 2 in global placement, and slew and
  capacitance repaired to 80% and 90% of their limits.
* Everything else (floorplan, pads, grid, fill, reset branches, the time-mark ``buf_2``, routed hold repair) is 2.0's.

Release 2.2: the floor bit, a metal-only change
-----------------------------------------------

Release 2.1's records use the prompt floor in force when the dump forms the prompt metric, and a floor write that
meets a dump gives the record either the old or the new floor. A record with every flag clear can then be clean or
floored, and software cannot tell which. Release 2.2 sends the decision with the record: flags bit 15 is the floor
bit, and ``ID`` reads version 0x03 (interface page, section Metrics). It is made on the routed 2.1 database with
2.1's spare cells and metal alone, so 2.1's base-layer masks are used again. It is the level
``corr_chip_compact_eco1``, and 2.1 is rebuilt unchanged beside it.

Sources
~~~~~~~

2.1's own copy holds only the RTL, while the 2.2 change has bench, model and case hunks too, so the 2.2 copy in
``build/compact_eco1/src`` (``make metal-src``) is made of 2.1's RTL and 1.1's patched bench, model and model tests.
The patches in ``metal/`` are applied to it, and the cases are generated again by the patched generator, which
expects version 0x03. The copy has its own design file and its own synthesis in ``build/compact_eco1/synth``, which
sign-off's equivalence takes as the resynthesized RTL.

In the RTL, a small module ``flag_word`` in the dump holds the floor bit in one register, ``floor_q``, clocked by the
flags register's gated clock and loaded from the metric unit's ``below_floor_q``, the comparison that clears the
pair flags. Like the flags register it has no reset. The record's flags word is ``flags_q`` with ``floor_q`` ORed
into bit 15. At 16 taps or fewer no pair sets bit 15, so the OR is the bit itself, and it lets the metal change join
the bit to the existing bit-15 path. Above 16 taps the generate branch builds no register and the word is
``flags_q``. Version bit 0 moves to its tie-hi partner in ``version_field``, as in the 2.1 trial.

The model sets bit 15 below the floor at 16 taps or fewer. The bench still compares every record whole with the
model, so bit 15 is checked in every record, and it also fails a record with bit 15 set beside a pair flag. The
runs cover a floor of 0 (most runs), floors above every prompt metric (``time_mark``, ``epochs_strobe``,
``max_rate``), floors between the prompt levels of different channels (``reset_chip``, ``reset_tap``,
``epochs_strobe``) and floor writes that meet a dump (``max_rate``, and in ``reset_tap`` a write from 0x2800 to
0x11CD6 sent as the records of channels 1 and 5 are formed). Records with the floor bit set appear in seven of the
twelve runs.

Seven mutants of the change written by hand (``tests/cases/floor_bit_mutants.txt``) are each caught at 12 taps
(``make floor-bit-mutants``, in CI): the bit stuck at 0 and at 1, loaded on the header register's clock (the
previous record's decision), taken from the live comparison of ``metric_q`` with the floor, ORed into flags bit 14,
put into the blocks word, and the version back at 0x02. A mutant that loads the bit on the ungated clock is not in
the table, since ``below_floor_q`` holds still from the flags edge until the word is loaded and no run can tell. At
17 taps bit 15 is the sum flag of pair 7, so the 12-tap bench cannot see a mutant there, and none is drawn. A unit
bench of ``flag_word`` (``make flag-word-17``) shows instead that the bit is built at 12 taps and not at 17: at 17
taps bit 15 follows the flags whatever ``below_floor`` is and the synthesized module holds no register, and each
tap count fails the other's expectations.

Change list
~~~~~~~~~~~

The change list (``metal/changes.txt``) names each spare cell taken and the nets it joins. Cluster 29 lies 23 um from
``flags_q[15]``, 54 um from the gate that selects it into the record word and 67 um from the flags clock gate, so
all three cells come from it:

.. list-table::
   :header-rows: 1

   * - spare cell
     - function
     - inputs
     - output
   * - ``spare_29_flop_a`` (``dfrbp_1``)
     - floor bit register, on the ungated core clock, reset still tied inactive
     - ``D`` from the mux
     - ``u_core.u_dump.u_flag_word.g_floor_bit.floor_q``
   * - ``spare_29_mux2`` (``mux2_1``)
     - the flags clock gate's enable as a data enable
     - ``S`` the flags gate's ``GATE`` net, ``A1`` ``below_floor_q``, ``A0`` ``floor_q``
     - ``u_core.u_dump.u_flag_word.floor_next``
   * - ``spare_29_or2`` (``or2_1``)
     - flags word bit 15
     - ``flags_q[15]``, ``floor_q``
     - ``u_core.u_dump.u_flag_word.word[15]``, into the ``a22oi`` that selects bit 15 of the flags field
   * - ``u_core.u_config.u_version.u_bit0_partner`` (``tiehi``)
     - version bit 0
     - none
     - version bit 0's net, moved from ``u_bit0``

The spare flops sit on the ungated core clock, while the RTL's register is clocked by the flags gate, so the gate's
enable becomes a data enable through the mux. The synthesized 2.1 netlist selects ``flags_q[15]`` into the record
word with an ``a22oi`` whose other input is the decode of the flags field, ahead of the word register's load
enable. The OR gate goes between ``flags_q[15]`` and that input, so the term is qualified by the field decode and
the enable, and the phase word that waits in the word register while the field count moves on is never touched. A
term added after the enable would set bit 15 of that word. A field decode of its own would take about four gates,
and the existing decode makes one enough. Every input of the three cells is used, the flop's ``RESET_B``
stays on its tie, and no spare is renamed, since the equivalence check matches registers by function and proves
clock gates as enables.

Metal-only routing
~~~~~~~~~~~~~~~~~~

The router moves neighbouring wires and clock trunks whatever their wire type, so a plain incremental route of the
changed nets would reroute many more. The layout stage (``make metal-eco``) therefore works in three sessions:

#. From the routed 2.1 database, the change list is applied and the wires of the ten changed nets are destroyed
   (``flow/eco/metal_apply.tcl``). That is the three new nets, ``flags_q[15]``, ``below_floor_q``, the flags gate's
   enable, the two tie nets that lose inputs, version bit 0's net and the partner's old net.
2. A scratch session reads that DEF, turns every other net into special wiring with its shapes, and routes the
   ten nets with global and detailed routing (``flow/eco/metal_route.tcl``). Global routing found one antenna
   violation and mended it with a jumper, a layer change, and the check after detailed routing found none. No
   diode is added, since a diode is a base-layer cell.
3. The changed nets' wires are spliced back into the patched DEF (``scripts/splice_nets.py``), which checks that
   they join the same pins and that nothing else was routed.
#. The inner ring's TopMetal2 sides move 1 um toward the core (``scripts/ring_space.py``, section Supply ring
   space below), and the database is read from that DEF for the flow's final report and stream.

The routed DEF differs from 2.1's in those ten nets and in the VSS ring's TopMetal2 sides; nine of the ten nets
have wires (the partner's old net has one pin). The seal ring is 2.1's, and the fill step copies 2.1's Activ and GatPoly fill and draws the metal fill
again on the changed metal (``feol_from``). The fillers and every spare not taken stand as 2.1 has them.

Supply ring space
~~~~~~~~~~~~~~~~~

The core ring is two rings of 10 um, VDD outside and VSS inside, 4 um apart (section Power grid). Its south and
north sides are TopMetal2, and there the two rings run side by side for 1,634 um. The kit asks 5 um of space beside
a TopMetal2 line wider than 5 um where the run is longer than 50 um (rule TM2.bR), so 2.1's ring breaks that rule
twice, once on each side. The kit's deck does not report it: it checks the rule as a separation between TopMetal2
and its own wide part, and the wide line's edge, present in both, shields the gap between two wide lines. The
project's step ``make wide-space`` (``scripts/wide_space.py``) runs the same separation without shielding, with the
kit's rule values, on each level's sealed GDS, and fails on the drawn case of two wide lines 4 um apart.

Release 2.2 moves the VSS ring's two TopMetal2 sides 1 um toward the core, in metal alone: south from 348.88 to
349.88 um at its outer edge, north from 1,983.38 to 1,982.38 um. With them move VSS's 52 TopVia2 arrays on those
sides (ring corners, TopMetal1 stripes and pad straps), which keep their 25 cuts, and VSS's two port shapes there;
VSS's four TopMetal1 pad straps on the south and north edges grow by 1 um to the sides' new far edge. The sides stay
10 um wide, and the nearest TopMetal2 stripes inside them are 18 um (south) and 9.5 um (north) away. VDD's ring and every other supply shape stay as 2.1 has them. The
space is then 5.0 um, and ``make wide-space`` finds no gap on the 2.2 GDS. Releases 1.0, 1.1 and 2.1 keep the
4 um gaps (README, Known misses).

Timing, clock and test
~~~~~~~~~~~~~~~~~~~~~~

The new paths are short: the floor register's load has about 3 ns of setup slack at the slow corner and 0.17 ns of
hold at the fast one, so no hold fix took a spare buffer. The clock tree and its wires are 2.1's. The flags
enable's new wire runs beside ``clknet_leaf_22``, the tree net that also clocks the flags gate, and adds about 2 fF
of coupling to it. The 106 sinks below it (strip 5, the collars of strips 4 and 5, the metric unit, the flags
registers and cluster 29's spare flops) arrive up to 12.5 ps later at the slow corner (7.4 ps at typical, 4.1 ps at
fast). The worst insertion and the time-mark register
keep 2.1's figures. ``make insertion-compare`` lists every sink that moved by more than 5 ps against 2.1.

The floor register is a spare flop and in no chain, so the chains are 2.1's. Two cells of the change cannot be
tested by scan: the floor register, which the chains neither load nor read, and its mux, which feeds only that
register. The OR gate's ``floor_q`` input cannot be set by a scan load either. In a capture cycle the floor register
holds an unknown value, which reaches ``word_q[15]`` while the flags field is selected and ``flags_q[15]`` is 0, so
patterns that capture there must mask that bit.

What changed against 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

* Flags bit 15 and ``ID`` version 0x03, in three spare cells and one tie partner.
* No cell added, moved, removed or resized; nine nets rerouted, 1.58 mm of new wire (0.68 mm more in all), and
  VSS, whose ring's TopMetal2 sides move 1 um toward the core, the tenth net that sign-off counts as rerouted.
* The sign-off configuration of the level simulates the sample buffer's two-port memory with the project's model,
  which flags both ports reaching one word on the same edge (design review, section Surviving mutants).
* Everything else, the clock tree, the rest of the grid and the base layers included, is 2.1's.

Release 3.0: power recovery on the compact die
----------------------------------------------

Release 2.2 draws 62.32 mW on the workload at typical, and half of it is the clock pins of registers on the ungated
core clock, which load every cycle whether or not they take data. Release 3.0 is a base-layer revision of the
compact die that clocks each of those register groups only in the cycles in which it takes data, and it mends five
defects that every earlier release takes from 1.0's RTL. The registers, records, ports and ``ID`` (0x03) are 2.2's,
on the same outline, pads and pad order. It is the level ``corr_chip_compact_lp``, laid out anew on 2.1's floorplan
with the supply rings 5 um apart, and the four levels before it are rebuilt unchanged.

Sources
~~~~~~~

The copy in ``build/lp/src`` (``make lp-src``) is 2.2's copy of the RTL, bench, model and model tests with the
patches in ``lp/``. ``lp/bench.patch`` adds the bench runs, model rule and model test of the mends and may touch
nothing else, and every other patch touches the RTL alone. The copy's generator writes the cases, and eleven of the
bench's 12 runs must get exactly 2.2's. ``time_mark`` makes its second mark one block earlier, while the first is
still being taken, because 2.2's run expected the drop that the mark mend removes. The copy has its own design file
and its own synthesis in ``build/compact_lp/synth``. The floor register of 2.2 is an ordinary register of the RTL here, so the
flow makes it a scan flop and 2.2's scan gap closes.

Gating by group
~~~~~~~~~~~~~~~

Every gate is the kit's latch gate through ``clock_gate``, with ``scan_en`` on its test enable, so shift clocks every
flop. Each enable is a short function of registered state from its own group's timing, and each includes its unit's
synchronous reset (``datapath_reset``) where the unit has one. The gates are few and coarse:

.. list-table::
   :header-rows: 1

   * - group
     - gate
     - registers
     - enable
   * - channel datapath: wipe-off lanes, tap select, strobe, adder trees
     - ``u_core.u_datapath_gate``
     - 824
     - ``datapath_run``
   * - code NCO fraction and lane positions, carrier NCO phase and lanes, C/A generator
     - ``u_lane_gate`` in each of the three units
     - 231
     - ``datapath_run``
   * - accumulator strip pin register, for each of the six strips
     - ``u_read_gate``
     - 64
     - a read of the macro in the cycle before, BIST enable, datapath reset
   * - strip add registers (picked pre-sum word and sums)
     - ``u_add_gate``
     - 78
     - pass steps 1 to WORDS + 1
   * - strip write-data register
     - ``u_write_gate``
     - 48
     - pass steps 3 to WORDS + 2
   * - sample buffer port B and port A pin registers
     - ``u_port_b_gate``, ``u_port_a_gate``
     - 64 each
     - a port B read in the cycle before (port B), BIST enable (both), datapath reset
   * - channel state pin register
     - ``u_pin_gate``
     - 64
     - a read of the macro in the cycle before, BIST enable, datapath reset
   * - the nine BIST collars
     - ``u_core.u_collar_gate``
     - 161
     - BIST enable
   * - BIST controller's march counters and command bus
     - ``u_mbist.u_march_gate``
     - 28
     - BIST enable or an accepted request
   * - the dump's record pass (word, field, part and tap counters)
     - ``u_dump.u_record_gate``
     - 31
     - dump state not idle, datapath reset
   * - the metric unit's magnitude steps
     - ``u_metric.u_magnitude_gate``
     - 219
     - metric pass or a step running, datapath reset
   * - each spare cluster's two flops
     - ``spare_NN_clock_gate``
     - 2 each
     - a tie-lo with a tie-hi partner beside it

``datapath_run`` is a register in the code NCO, high from step 3 to step 17 of any active slot. The code NCO's
slot-step shift register (14 steps, slot start at step 7) gives steps 3 to 14 and two more stages carry its last bit
on. The phase load is at step 4, the store at steps 12 and 13, and the last tree sum that the pre-sum bank takes is
at step 16, so the window leaves one cycle before and one after. Slots follow each other every eight cycles within
a block, so the datapath runs through the block's 128 reads and stops for the rest of its 192 cycles, and while no
channel is enabled.

The groups that wait for events stay on the core clock: the sample buffer's counts and synchronizers, the
sequencer, the slot-step register itself, the strips' busy and step registers, the dump's pending, bank, settle,
header and state registers, and the BIST controller's request synchronizer, acknowledge and state. The registered
BIST enable joins the enable of every macro's pin register, because BIST reads come back through them (design
review G1).

The strips' pin registers, the sample buffer's and the channel state's load exactly where 2.2's took a new value,
since a macro's output holds between reads. The other gated registers hold where 2.2 loaded a value that nothing
reads. A gate near the root sees its clock early, so the enables come from registers or from a compare of
registered state, and their setup at the gates is among the paths that sign-off times.

Mends
~~~~~

Each mend is a patch of its own (``lp/mend_*.patch``), and each has a bench run that fails on the RTL without it
(``make lp-defects lp-defects-before``).

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - run
   * - a channel set up afresh while its last record waits overwrites that record
     - the first block after an enable took its bank from word 3 as stored, and only the bank flip looked at the
       channel's pending dump
     - a first block takes the other bank while the dump has yet to read the channel's handed bank (the dump's
       ``pending_bank_q`` is brought to the channel state unit). No register is added
     - ``rebank_pending``
   * - an ``AID_GAIN`` write meeting a block mixes the gain's digits
     - the aiding product read one 4-bit digit of the live register in each of four steps
     - the upper three digits are copied when the low digit is used, 12 flops on the product gate
     - ``aid_gain_write``
   * - ``CONTROL[1]`` during a write-back leaves words from two blocks
     - the datapath reset cleared the write-back's valid flag and word count
     - a write-back that has begun runs to its last word, and none begins while the reset is set
     - ``reset_writeback``
   * - a disable just after the state fetch starts a new integration
     - the prefetch decided on the slot from the enable, and the entry load five cycles later read ``started_q``,
       which the disable had cleared
     - ``started_q`` of a channel is held while its enabled fetch is in flight, so the block joins the running
       integration
     - ``disable_at_fetch``
   * - a mark captured while the previous record leaves is dropped
     - the capture went back to idle only when the record's last word was handed to the framer, and its one store
       held that record's words until then
     - two record stores of 16 entries of 80 bits with their counts, reference and mask: one takes a mark while
       the other's record is sent, and a mark is accepted once the previous record's second word has been taken
       (its first nibble is then on the port). 1,396 flops, behind the stores' existing gates, enabled by side
     - ``mark_while_sending``

The second record store is the one large cost, about 115,000 um2 with its logic, so placement utilization on the
fixed outline is 69.7%, against 65.3% for the gated design without the mends. The same causes were looked for
elsewhere. ``AID_CENTER`` is taken in one cycle, and ``TAP_OFFSET`` and the strobe registers are read whole for each
word, as the interface page states. The status record frees its request when it starts, so a request while it is
sent is queued. A write-back cut by ``rst_n`` can still leave words from two blocks, which the interface page tells
software to set up afresh.

Time mark and the routed ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 2.1 the clock-tree stage put one ``buf_2`` ahead of the time-mark register's clock pin, so that it latches the
mark at 1.1's instant. Release 3.0 does the same (``MARK_CLOCK_CELLS`` in the level's settings): the register's clock
arrives at 2.021, 1.256 and 0.821 ns at slow, typical and fast, against 1.1's 2.008, 1.250 and 0.809 ns. Without the
buffer the gated tree of this layout clocks the register at 1.881, 1.172 and 0.767 ns, 0.127 ns early at slow.
Whether a layout needs the buffer depends on where its tree puts the register's leaf, so ``make insertion
insertion-corners`` checks the instant at every corner on each layout.

The 3.0 layout before the mends, without that buffer, missed removal from ``trst_n`` into the TAP's reset
synchronizer in shift mode at the fast corner by 0.021 ns. In test mode the synchronizer is clocked by
``core_clk`` through its whole tree and the TAP clock mux, while the tester may change ``trst_n`` at the clock
edge, and the routed repair round reads the functional mode alone. A scripted ECO stage on the routed database
(``flow/eco/routed_delay.tcl``, run for a level that lists ``ROUTED_ECO_DELAYS``) mended it there with one
``sg13g2_dlygate4sd3_1`` ahead of both stages' reset pins, legalized with every other cell locked, the touched nets
routed again and the fill put back. It stops before it changes the layout on a pattern that matches no register or
on pins that lie on more than one net (``make routed-eco-bad``). The 3.0 layout has +0.355 ns there in sign-off, with
no ECO, so the level lists no delays and the stage takes no part in
its build or in CI. It runs at commit 4d3bc9c.

Supply ring
~~~~~~~~~~~

Release 3.0's floorplan draws the core ring with 5 um between the VDD and VSS rings (``RING_SPACING`` in the level's
settings; the power grid script keeps 4 um, so the other levels rebuild unchanged), the kit's space beside a
TopMetal2 line wider than 5 um (TM2.bR, section Supply ring space of Release 2.2). The VSS ring stays 4 um from the
core, and the VDD ring lies 1 um further out than at 2.1: on TopMetal2 from 333.88 to 343.88 um in the south and
from 1,988.38 to 1,998.38 um in the north, on TopMetal1 from 331.00 to 341.00 um in the west and from 1,985.08 to
1,995.08 um in the east. The top mesh, the Metal1 rails and the VDD pad straps end on it as the
power grid script draws them, and the router sees the ring as drawn. ``make wide-space`` finds no gap on the 3.0
GDS.

Power intent and its checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL states the power intent in assertions that the locked bench runs:

* Each gate has a stop assertion for the cycles in which its group must be stopped: no active slot within the
  datapath's lead and lag, no pass step of the group, no read in the cycle before, no BIST, the dump idle, no metric
  step. The enable and the test enable are both named, so either held at 1 fails a run.
* ``clock_gate`` asserts that the gated clock rises only after an edge with its enable or test enable high.
* Each register group that now holds has an assertion that it was clocked whenever it is read:
  ``tree_words_clocked`` (pre-sum bank takes tree sums), ``slot_state_clocked`` (NCO and code stores),
  ``write_data_loaded`` (strip write-back), ``record_fields_loaded``, ``magnitude_steps_loaded`` and
  ``command_bus_loaded``.
* ``collars_running`` asserts that the collars are clocked through BIST, and each collar that every command for a
  port of its macro reaches the pins.

Their ``disable iff`` on ``rst_n`` covers only attempts at edges that sample ``rst_n`` low, and ``$past`` returns the
values sampled at earlier edges whatever ``rst_n`` did between them. That includes a low period that falls and rises
between two edges, which the interface page's release rule allows within the 4 ns after an edge: it clears every
register with an asynchronous reset, and no edge samples it. Two assertions read a history that such a reset can
interrupt, and each judges only a history that no reset interrupts, by a register that ``rst_n`` clears
asynchronously:

* ``tree_words_clocked`` takes its antecedent from nine edges back and its consequent from four. Across a reset it
  would pair a slot start from before it with ``datapath_run`` at its reset value, while the reset has cleared the
  slot pipeline. It requires ``history_edges_q`` at nine, a count of the edges since ``rst_n`` was last low that
  stops at nine. Only the assertion reads the count, and synthesis gives the same netlist with it as without.
* ``mark_sample_phase`` compares ``mark_sample_q`` with its value one edge back. Across a reset the register is at
  its reset value while ``$past`` still holds a mark sampled before. It requires the cycle counter's ``running_q``,
  which ``rst_n`` clears and the first edge after the release sets.

The other assertions that read ``$past`` hold across a reset, whether or not an edge samples ``rst_n`` low:

* ``rst_n`` sets ``CONTROL`` to 0x3, so ``datapath_reset`` is high from the reset until a ring write clears it, far
  more than nine edges later. ``read_stopped``, ``pin_stopped`` and ``port_b_stopped`` require it low in the
  current cycle.
* The code NCO's ``datapath_stopped`` reads its antecedent, with ``datapath_reset`` low, one edge back. At the first
  edge after a reset that history may come from before it, and the consequent then finds ``datapath_run_q`` at its
  reset value 0; from the next edge on, the antecedent reads ``datapath_reset`` high.
* ``march_stopped`` asks, with no request accepted in the current cycle, for ``bist_enable_q`` low, which the reset
  clears and only an accepted request sets.
* ``write_data_loaded``, ``slot_state_clocked``, ``record_fields_loaded``, ``magnitude_steps_loaded`` and
  ``command_bus_loaded`` read back from an antecedent in the current cycle: a strip write, a code store, the dump's
  record step, a metric step or a command on the bus. The reset clears each of these, and each returns only through
  steps taken after the release, at least as many edges after it as the assertion reads back. The first four need
  ``datapath_reset`` low again; the fifth needs a BIST request accepted at least one edge before.

The bench run ``reset_pulse`` (in ``make lp-defects``) holds ``rst_n`` low for a few core cycles at eight points of a
slot while blocks run. ``reset_between_edges`` pulses it between two edges, low for 1.6 to 3.5 ns and released
2.44 to 3.9 ns after the edge before: one and two cycles after a time mark was sampled, with no channel enabled and
with 16, and at eight successive cycles of a slot.

``make lockstep`` runs the 3.0 RTL beside 2.2's under the bench's 12 runs and compares every output in every cycle
and every register of the same name at every core clock edge. It is a simulation over those runs, not a proof. The
outputs agree in every run, and 182 registers hold where 2.2 loaded a value. They must equal the list in
``tests/lp/held_registers.txt``, and each entry names the assertion above that covers it. Four registers of the
time-mark capture's sending sequence differ between records because the mark mend changed that sequence. They are
listed with the mend in ``tests/lp/mended_registers.txt``. ``make gate-mutants``
holds each new gate's enable and test enable at 1 and each enable at 0 (43 mutants), and each is caught.
