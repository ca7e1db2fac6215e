Mullingar-CORR interface
========================

Mullingar-CORR correlates the samples of one GBAS reference-station antenna against GPS L1 C/A replicas on 16
channels. This page gives everything that is seen at the pins and in the registers: the ports and their timing,
the register map, the channel state, the arithmetic of one channel, the ring frame, the result records, what each
reset does, and the outcome wherever two requests meet. The reference model (``model/``) follows this page bit for
bit, and the testbench checks the chip against it.

The build parameter ``NUM_TAPS`` (package ``corr_pkg``) sets the number of chip-shape taps per channel. It is 16
unless the implementation notes say otherwise, and any value from 12 to 20 is accepted. Tap ``NUM_TAPS`` is the
strobe tap, so a channel has ``NUM_TAPS + 1`` taps in all.

Ports
-----

All ports are plain CMOS pads. Inputs are sampled and outputs launched on the rising edge of the clock named.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     - (clock)
     - core clock, 135.036 MHz, three times the sample rate
   * - ``rst_n``
     - in
     - ``core_clk``
     - chip reset, low active. Asserted asynchronously, released synchronously to ``core_clk``
   * - ``adc_clk``
     - in
     - (clock)
     - forwarded ADC clock, 45.012 MHz, asynchronous to ``core_clk``
   * - ``adc_i[3:0]``, ``adc_q[3:0]``
     - in
     - ``adc_clk``
     - one complex sample per cycle, two's complement (-8 to +7)
   * - ``time_mark``
     - in
     - ``core_clk``
     - measurement epoch from the station's timing unit, held high for four core cycles
   * - ``ring_clk``
     - in
     - (clock)
     - register ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_sync_in``, ``ring_data_in``
     - in
     - ``ring_clk``
     - ring frames from the station or the previous chip
   * - ``ring_sync_out``, ``ring_data_out``
     - out
     - ``ring_clk``
     - ring frames to the next chip or back to the station
   * - ``res_clk``
     - out
     - (clock)
     - forwarded result clock, ``core_clk`` divided by four (33.759 MHz)
   * - ``res_data[3:0]``, ``res_frame``
     - out
     - ``res_clk``
     - result records, one nibble per ``res_clk`` cycle
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``tck``
     - JTAG test access port (up to 10 MHz)
   * - ``tdo``
     - out
     - ``tck``
     - JTAG data out, changes on the falling edge of ``tck``, 0 when not shifting
   * - ``test_mode``, ``scan_en``
     - in
     - (static)
     - scan test controls, held low in functional use
   * - ``scan_in[1:0]``
     - in
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - ``core_clk``
     - scan chain outputs

Pin timing, as the station sees it:

.. list-table::
   :header-rows: 1

   * - port
     - reference
     - budget
   * - ``adc_i``, ``adc_q``
     - ``adc_clk`` rise
     - valid from 9 ns to 22.216 ns after the edge that launched them (input delay 9 ns max, 0 ns min)
   * - ``time_mark``
     - ``core_clk`` rise
     - launched at phase 0 and held four cycles; input delay 13 ns of the 29.62 ns window, 0 ns min
   * - ``rst_n`` release
     - ``core_clk`` rise
     - input delay 4 ns max, 0 ns min
   * - ``ring_*_in``
     - ``ring_clk`` rise
     - input delay 18 ns max, 0 ns min
   * - ``ring_*_out``
     - ``ring_clk`` rise
     - output delay 20 ns max, 0 ns min
   * - ``res_data``, ``res_frame``
     - ``res_clk`` rise at the pin
     - output delay 13 ns max, 0 ns min

Clocks and phase
----------------

``rst_n`` is released by the station's timing unit on a ``core_clk`` edge, so all four chips of a station leave
reset on the same edge. The first ``core_clk`` edge at which the chip samples ``rst_n`` high starts phase 0 (the
cycle after that edge is phase 0), and the timing unit launches ``time_mark`` on the edges that start phase 0. A
2-bit phase counter counts every core cycle from there. The same counter divides ``core_clk`` by four for
``res_clk``: ``res_clk`` rises in the cycle after phase 3, so a record nibble changes once every four core cycles.

``time_mark`` is sampled only when the phase counter is 3. The timing unit raises it at phase 0 and holds it for four
cycles, so every chip samples it at the same edge. A mark is the first such sample that is 1 after a sample that was
0.

A 32-bit core cycle counter starts at 0 on the first edge after ``rst_n`` is released and wraps.

Register ring
-------------

The ring passes through the four chips of a station in a daisy chain. Each chip receives on ``ring_sync_in`` and
``ring_data_in`` and sends on ``ring_sync_out`` and ``ring_data_out``, all on ``ring_clk``.

A frame is 48 bits, sent most significant bit first, with ``ring_sync_*`` high on the first bit (bit 47) and low on
the other 47. ``ring_data_*`` is 0 and ``ring_sync_*`` low between frames.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47
     - response: 0 in a command, 1 in a response
   * - 46:44
     - hop count
   * - 43
     - write: 1 for a write, 0 for a read
   * - 42:32
     - register address (word address)
   * - 31:0
     - data

A frame starts at least 48 ring cycles after the previous frame started, so frames may follow back to back. Each
chip sends every frame it receives with a fixed latency: the first bit of the outgoing frame leaves 96 ring cycles
after the first bit of the incoming frame was sampled.

- A command (response 0) with hop count 0 is executed by this chip and replaced by its response: response 1, the same
  hop count, write bit and address, and as data the register value (a read) or the written data (a write).
- A command with a hop count above 0 is forwarded with the hop count less one.
- A response is forwarded unchanged, so no later chip executes it.

The station addresses chip ``n`` of the chain (0 is the first) by sending hop count ``n``. Commands are executed in
the order in which they arrive. A chip's response contains the result of its own command, which has taken effect by
the time the response leaves. While the ring stage is in reset, incoming frames are neither executed nor forwarded,
and ``ring_sync_out`` stays low.

Registers
---------

All registers are 32 bits wide. Unused bits read 0 and ignore writes. Addresses not listed read 0 and ignore writes.
Reset values apply after ``rst_n``.

This page describes release 1.1, whose ``ID`` reads version 0x02. Release 1.1 adds ``METRIC_FLOOR`` (0x00E) and
changes nothing else at the pins: ports, pad order, record format and throughput are those of release 1.0. Release
1.0 reads version 0x01 and has no register at 0x00E (it reads 0 and ignores writes there), so its flags are those
of a floor of 0. Releases 2.0 and 2.1 have the function of release 1.1 and read version 0x02. From release 2.1 the
version is set in metal: each of its bits comes from a tie cell, so a later mask revision that changes only metal
layers can give the chip a new version. Release 2.2 is such a revision. It reads version 0x03 and sends the floor
decision of each record in bit 15 of the record's flags (see Metrics); nothing else changes. Release 3.0 reads as
release 2.2 in every register, record and port, version 0x03 included, so station software needs nothing new for
it. Inside, it adds clock gating that lowers the power, and it mends five defects in which releases 1.0 to 2.2 depart
from this page. The hand-off notes (section Defects of releases 1.0 to 2.2) list them with the inputs that show them.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - see fields
     - [31:16] 0x4D43, [15:8] version 0x02 (0x01 in release 1.0, 0x03 in releases 2.2 and 3.0; set in metal from
       release 2.1), [7:0] ``NUM_TAPS``
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x3
     - [0] capture reset, [1] datapath reset (1 holds the part in reset)
   * - 0x002
     - ``STATUS``
     - RW1C, RO
     - 0x0
     - [0] overrun (sticky, write 1 to clear), [1] mark dropped (sticky, write 1 to clear),
       [2] capture in reset (RO), [3] datapath in reset (RO)
   * - 0x003
     - ``CHANNEL_ENABLE``
     - RW
     - 0x0
     - [15:0] one bit per channel
   * - 0x004
     - ``AID_CENTER``
     - RW
     - 0x0
     - [31:0] carrier frequency word with no Doppler (the IF)
   * - 0x005
     - ``AID_GAIN``
     - RW
     - 0x0
     - [15:0] carrier-aiding gain (0 turns aiding off)
   * - 0x006
     - ``STROBE_MODE``
     - RW
     - 0x0
     - [1:0] 0 off, 1 every chip edge, 2 sign changes only, 3 off
   * - 0x007 to 0x009
     - ``STROBE_PULSE0`` to ``2``
     - RW
     - 0x0
     - [7:0] start (signed, in 1/64 chip from the edge), [13:8] width (1/64 chip, 0 turns the pulse off),
       [16] negative
   * - 0x00A
     - ``METRIC_FRACTION``
     - RW
     - 0x0
     - [7:0] difference fraction, [15:8] sum fraction, both in 1/256 of prompt
   * - 0x00B
     - ``STATUS_REQUEST``
     - WO
     - 
     - a write of any value queues one status record
   * - 0x00C
     - ``SAMPLE_COUNT``
     - RO
     - 0x0
     - [31:0] synchronized sample count
   * - 0x00D
     - ``CORE_CYCLE``
     - RO
     - 0x0
     - [31:0] core cycle counter
   * - 0x00E
     - ``METRIC_FLOOR``
     - RW
     - 0x0
     - [23:0] floor on prompt's metric ``mP``: below it every flag of the integration is 0 (see Metrics).
       Release 1.1 (``ID`` version 0x02) only
   * - 0x020 + t
     - ``TAP_OFFSET`` t
     - RW
     - 0x8
     - [3:0] offset index of chip-shape tap t, for t from 0 to ``NUM_TAPS`` - 1
   * - 0x400 + 8c + 2w + h
     - channel state
     - RW
     - (random)
     - half h (0 for bits 31:0, 1 for bits 63:32) of word w (0 to 3) of channel c (0 to 15)

The offset table, in 1/64 chip, is:

.. list-table::
   :header-rows: 1

   * - index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - offset
     - -64
     - -48
     - -32
     - -24
     - -16
     - -12
     - -8
     - -4
     - 0
     - 4
     - 8
     - 12
     - 16
     - 24
     - 32
     - 48

Channel state
-------------

Each channel has four 64-bit state words in the state memory. The memory powers up with random contents, so software
writes all four words of a channel before it enables the channel. A disabled channel sends nothing.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:0
     - ``carrier_phase``, cycles times 2^32, at the next sample to be processed
   * - 0
     - 63:32
     - ``carrier_freq``, cycles per sample times 2^32
   * - 1
     - 31:0
     - ``code_frac``, fraction of the current chip times 2^32
   * - 1
     - 63:32
     - ``code_rate``, chips per sample times 2^32 (unsigned)
   * - 2
     - 9:0
     - ``g1``, C/A G1 register, positioned at chip c + 2
   * - 2
     - 19:10
     - ``g2``, C/A G2 register, positioned at chip c + 2
   * - 2
     - 23:20
     - ``window``, code chips c - 1 (bit 20) to c + 2 (bit 23), 1 meaning chip value 1
   * - 2
     - 33:24
     - ``chip_count``, index of chip c in the code period (0 to 1022)
   * - 2
     - 49:34
     - ``epoch_count``, code periods completed, modulo 2^16
   * - 2
     - 63:50
     - reserved, write 0
   * - 3
     - 0
     - ``bank``, accumulator bank of the running integration
   * - 3
     - 1
     - ``first_block``, 1 when the next block starts a new integration
   * - 3
     - 2
     - ``epoch_pending``, a code epoch has passed and the bank has not flipped yet
   * - 3
     - 14:3
     - ``block_count``, blocks integrated so far
   * - 3
     - 46:15
     - ``start_phase``, code phase at the integration's first sample: chip_count (10 bits) and code_frac[31:10]
   * - 3
     - 62:47
     - ``start_epoch``, epoch_count at the integration's first sample
   * - 3
     - 63
     - reserved, write 0

Chip c is the chip that holds the code phase of the block's next sample. ``g1`` and ``g2`` hold the generator after
producing chip c + 2, so that stepping them once yields chip c + 3. The chip value is the XOR of the last stages
(bit 9) of G1 and G2, and G1 and G2 step with the standard C/A feedback (G1: 1 + x^3 + x^10, G2: 1 + x^2 + x^3 + x^6
+ x^8 + x^9 + x^10). Register bit 0 is stage 1, and a step shifts toward bit 9. A PRN is selected by the G2 state
written for its code phase, so the chip needs no PRN table. The reference model has a function that computes words 2
and 3 from a PRN and a chip index. A chip value of 0 maps to +1 and a value of 1 maps to -1.

Software writes word 3 as 0 except for ``first_block`` = 1 when it sets a channel up. The chip also starts a new
integration on the first block after a channel is enabled, whatever word 3 says: ``first_block`` is set,
``block_count`` and ``epoch_pending`` are cleared, ``start_phase`` and ``start_epoch`` take the code phase and epoch
count at the start of that block, and ``bank`` is kept unless the dump has yet to read the record of that bank, in
which case the integration runs in the other bank. A disabled channel starts no integration and hands nothing to
the dump. A disable that takes effect while the chip fetches the channel's state for a block either leaves that
block out or processes it as part of the running integration. A record handed to the dump before the channel was
disabled is still sent.

Signal processing
-----------------

Samples
~~~~~~~

Samples are counted from 0, the first sample captured after the capture part leaves reset. The release reaches the
ADC clock domain through a two-stage synchronizer, so the sample on the pins at the third rising edge of
``adc_clk`` after the release is sample 0 (with ``adc_clk`` stopped during the release, this is exact). A block is the 64
samples 64b to 64b + 63. The chip processes whole blocks. Within a block the samples form eight words of eight, and
each channel processes one word per core cycle in eight lanes (lane k takes sample 8j + k of word j).

For each enabled channel and each block, the following is computed from the state at the start of the block. All
arithmetic wraps in the stated width unless a clamp is given.

Carrier wipe-off
~~~~~~~~~~~~~~~~

For sample n of the block (n = 8j + k), the carrier phase is ``carrier_phase + n * carrier_freq`` (32 bits). Its top
five bits ``p`` select ``cos_table[p] = round(7 cos(2 pi (p + 0.5) / 32))`` and
``sin_table[p] = round(7 sin(2 pi (p + 0.5) / 32))``. With the sample ``I + jQ``, the wiped-off sample is

- ``WI = I * cos + Q * sin``
- ``WQ = Q * cos - I * sin``

After the block, ``carrier_phase`` has advanced by ``64 * carrier_freq``.

Code and taps
~~~~~~~~~~~~~

Once per block the effective code rate is formed:

``rate = code_rate + ((signed32(carrier_freq - AID_CENTER) * AID_GAIN) >>> 24)``

where ``AID_GAIN`` is unsigned, the product is signed and the shift arithmetic. The sum is formed at full width, with
``code_rate`` unsigned, and ``rate`` is then clamped to the range 0 to 2^29 (one chip per eight samples). For sample n = 8j + k, with ``frac_j`` the code fraction at word j,

``position = (frac_j + k * rate) >> 26``

is the sample's position in 1/64 chip from the start of chip ``c_j`` (0 to 127). Tap t with offset ``o`` from the
table reads the chip ``floor((position + o) / 64)`` places from ``c_j`` (-1 to +2), which is a bit of the window, and
gives +1 or -1. A write to ``TAP_OFFSET``, ``STROBE_MODE`` or a ``STROBE_PULSE`` register takes effect from the next
word of a block in flight.

After each word, ``frac`` advances by ``8 * rate``. When the 32-bit sum carries out, the code moves on one chip: the window shifts
by one (bit 20 takes bit 21), G1 and G2 step once and bit 23 takes the new chip value, ``chip_count`` counts up, and
when it wraps from 1022 to 0 ``epoch_count`` counts up and ``epoch_pending`` is set. A ``chip_count`` of 1023, which
software never writes, wraps to 0 with no epoch.

Strobe tap
~~~~~~~~~~

The strobe tap gives -1, 0 or +1 for each sample. The nearest chip edge to the sample is
``e = 64 * floor((position + 32) / 64)`` (0, 64 or 128), and the distance from it is ``d = position - e`` (-32 to
+31). The chips before and after the edge are window bits at ``e / 64 - 1`` and ``e / 64`` places from ``c_j``.

- In mode 0 or 3 the strobe is 0.
- In mode 2 (sign changes only) the strobe is 0 where the chips before and after the edge are equal.
- Otherwise the first pulse i (0, 1, 2) with a width above 0 and ``start_i <= d < start_i + width_i`` gives the value:
  +1, or -1 if it is negative, times the value of the chip after the edge. With no such pulse the strobe is 0.

Sums and accumulators
~~~~~~~~~~~~~~~~~~~~~

For each tap, ``I_t`` is the sum over the block's 64 samples of the tap value times ``WI``, and ``Q_t`` the same with
``WQ``. These are added into the 24-bit accumulators of the tap in the channel's running bank. A block that starts with
``first_block`` = 1 starts an integration: it replaces the accumulators instead of adding, ``start_phase`` and
``start_epoch`` take the code phase and epoch count at its start, and ``block_count`` counts it as the first block.
``first_block`` is then cleared.

Epochs and banks
~~~~~~~~~~~~~~~~

At the end of each block ``block_count`` counts up. If ``epoch_pending`` is set and the dump has finished reading the
other bank of this channel, the bank flips: the finished integration (its bank, ``block_count``, ``start_phase``,
``start_epoch`` and accumulators) is handed to the dump, ``bank`` toggles, ``first_block`` is set, ``block_count``
is cleared, ``epoch_pending`` is cleared, and ``start_phase`` and ``start_epoch`` take the code phase and epoch count
at the start of the next block. If the dump has not finished reading the other bank yet, the flip waits for the first
block boundary after it has, and the integration grows by whole blocks meanwhile (its ``block_count`` shows it).

Metrics
~~~~~~~

For a finished integration, ``m(I, Q) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``. Tap 0 is prompt, with ``mP``. Pair
i (i from 0 to ``(NUM_TAPS - 1) / 2 - 1``, rounded down) is early tap 2i + 1 and late tap 2i + 2. With
``diff = m(early) - m(late)`` and ``sum = m(early) + m(late)``:

- difference flag i is set when ``|diff| > (mP * difference fraction) >> 8``
- sum flag i is set when ``sum < (mP * sum fraction) >> 8``

unless ``mP`` is below the prompt floor: when ``mP < METRIC_FLOOR[23:0]`` (unsigned, 24 bits) every difference flag
and every sum flag of the integration is 0. ``mP`` equal to the floor is not below it. With the floor at 0, its
reset value, the flags are exactly those of release 1.0, and the largest floor, 0xFFFFFF, clears the flags of
every integration (``mP`` is at most 0xC00000).

At 19 and 20 taps there are nine pairs, and the ninth is not flagged.

Each record uses the floor and the fractions that are in force when the dump forms its prompt metric: the same clock
edge loads prompt's metric, the fractions and the comparison with the floor, and every flag of the record is formed
from these. A write to ``METRIC_FLOOR`` or ``METRIC_FRACTION`` that meets a dump therefore gives that record either
the old or the new value, for all its flags and never a mix; the records of other integrations may differ in which
they get. Software that wants one value for a given integration writes it between integrations, before that
integration's dump starts.

From release 2.2 the record tells software which case it holds. Bit 15 of the flags field (floor) is 1 when the
record's ``mP`` was below the floor in force for it, so that every pair flag of the record is 0 because of the floor,
and 0 otherwise. It is the same comparison that clears the pair flags, loaded with them, so the two always agree,
also for a record whose dump met a write of ``METRIC_FLOOR``: a floored record has bit 15 set and every pair flag
clear, and a record with bit 15 clear has the flags that the fractions give. With the floor at 0 the bit is always
0 and the record is that of release 2.1; at 0xFFFFFF it is always 1. For example, with ``mP`` of 0x002A00 and a
floor of 0x003000, the flags field reads 0x8000.

Bit 15 is free only while the pairs leave it unused, that is at 16 taps or fewer (at most seven pairs, flag bits 0
to 13). The floor bit is built only there; at 17 to 20 taps bit 15 stays the sum flag of pair 7. The build has 12
taps, so its flags use bits 0 to 9 and bit 15.

Result records
--------------

Records leave on ``res_data[3:0]`` with ``res_frame`` high for every nibble of a record, and low for at least one
nibble between records. Between records ``res_data`` is 0. Each field is sent most significant nibble first, the
fields in the order listed.

.. list-table:: Epoch record (228 nibbles at 16 taps)
   :header-rows: 1

   * - field
     - bits
     - content
   * - header
     - 16
     - [15:12] 0x1, [11:8] channel, [7:0] ``NUM_TAPS + 1``
   * - epoch
     - 16
     - ``start_epoch``
   * - blocks
     - 16
     - ``block_count``
   * - phase
     - 32
     - ``start_phase``
   * - flags
     - 16
     - bit 2i difference flag of pair i, bit 2i + 1 sum flag of pair i; from release 2.2 at 16 taps or fewer, bit
       15 floor (see Metrics); unused bits 0
   * - taps
     - 48 each
     - for t from 0 to ``NUM_TAPS``: ``I`` (24 bits) then ``Q`` (24 bits)

.. list-table:: Time-mark record
   :header-rows: 1

   * - field
     - bits
     - content
   * - header
     - 16
     - [15:12] 0x2, [11:8] 0, [7:0] mark number: marks whose channels have all been taken since ``rst_n``, from 0.
       A record cut or discarded by ``CONTROL[1]`` counts
   * - cycle
     - 32
     - core cycle counter in the phase 0 cycle after the sampling edge (a multiple of four)
   * - sample
     - 32
     - synchronized sample count at the mark
   * - reference
     - 32
     - sample index to which the channel states refer
   * - mask
     - 16
     - channels reported
   * - channels
     - 80 each
     - for each channel in the mask, lowest first: ``carrier_phase`` (32), code phase (32: chip_count and
       code_frac[31:10]), ``epoch_count`` (16)

.. list-table:: Status record
   :header-rows: 1

   * - field
     - bits
     - content
   * - header
     - 16
     - [15:12] 0x3, [11:0] 0
   * - status
     - 32
     - ``STATUS`` register
   * - sample
     - 32
     - synchronized sample count
   * - block
     - 32
     - sample index of the last block started

The fields of a status record are read as the record is sent: the sample and block fields when their first word is
taken for the port, and the status field's bits when its second word is taken, 16 core cycles later (its first word
is always 0).

A channel's epoch records leave in the order of its integrations. The order between channels, and between epoch,
time-mark and status records, is free. A record that is ready leaves as soon as the port is free and never waits for
a record of another kind to arrive. The dump forms one epoch record at a time and reads its header, prompt and pairs
before the record starts, so queued epoch records leave some nibbles apart (about 24 nibbles at 12 taps and 108 at
20). At 18 taps or more, while the core processes blocks back to back (in test mode, or with ``adc_clk`` above its
rated rate), an epoch record can pause with ``res_frame`` low and continue later. At the rated clocks every record is
sent whole.

Sample capture and buffer
-------------------------

Capture packs eight samples into a word (sample k of the word in bits 8k + 3 to 8k as I and 8k + 7 to 8k + 4 as Q)
and writes it into a 32-block buffer. A block becomes available to the core once its last word is written. The
capture side also keeps the 32-bit sample count, which counts every sample captured, written or dropped. The core
reads it through a synchronizer, so ``SAMPLE_COUNT`` and the mark's sample field lag the count of samples captured
by zero to four samples.

If the next block would overwrite a block that the core has not finished, capture drops that block, sets the sticky
overrun flag (once for a run of drops) and goes on dropping whole blocks until the core has finished every block
written. It then writes
again from the next whole block. The core tags each block with the index of its first sample: the previous block's
index plus 64, or, when the block arrives while the core has no other block waiting, the index taken from the
synchronized sample count. After an overrun the first block written again therefore gets its true index.

The core starts a block as soon as one is available and the previous block's 16 slots have been issued. A block
starts in the core cycle in which the sequencer issues its first buffer read. A block
takes 128 core cycles of the 192 in a block period, so the chip keeps up with the ADC with 64 cycles to spare.

Time marks
----------

A mark records the core cycle counter and the synchronized sample count. The chip then takes the state of every
channel that is enabled at the mark from its processing of the first block that starts after the mark (the block
whose processing starts in a later core cycle). The state taken is the state after the block, so it refers to the
first sample of the following block, and the record's reference field is that block's first sample index (the
taken block's index plus 64). A channel that is disabled before it is taken is left out of the mask. The record is
queued once every channel in the mask has been taken.

A mark that arrives while the previous mark is in progress, from its capture until its record has started to leave
on the result port, is dropped and sets the sticky mark dropped flag. Marks are ignored while the datapath is in reset. A mark with no channel enabled still selects the next
block, and its record follows that block with an empty mask. A status request made while the datapath is in reset
is dropped.

Writes to channel state
-----------------------

A write to channel state reaches the state memory in one of two ways:

- While the datapath is in reset, the channel is disabled, or the sequencer is idle with no state read or write-back
  in flight, the write goes straight into the memory.
- Otherwise it is merged into the channel's next write-back: the written half replaces the computed half, and the
  other half keeps the computed value. The new value takes effect from the next block on.

The ring command is complete once the write has reached the memory, which is within one block period. A read of
channel state returns the word in the memory, read in a free cycle of the state memory's port.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` low
     - resets every domain and every register to its reset value. Capture and datapath are then held in reset by
       ``CONTROL`` until software clears it. The state and accumulator memories keep their contents. A write-back cut
       by ``rst_n`` can leave a channel's words from two blocks, so software sets every channel up afresh after
       ``rst_n``
   * - ``CONTROL[0]`` capture reset
     - clears the sample count, the buffer's write count and the drop state. While it is set the core sees no block
       available. When it is released (or the datapath reset is released) the core restarts its read count from the
       write count, so no stale or half-written block is read
   * - ``CONTROL[1]`` datapath reset
     - stops the sequencer, channel processing, dumps, metrics, time-mark snapshots and the result framer. Records
       not yet sent are discarded, and a record in flight ends at once with ``res_frame`` low. A write-back of
       channel state that has begun is completed, so each channel's four words come from one block boundary.
       Registers and the ring are unaffected, and ring writes to channel state go straight into the memory. When it
       is released, every enabled channel starts a new integration on the first block processed
   * - ``trst_n`` low
     - resets the JTAG TAP alone, to Test-Logic-Reset with IDCODE selected

Ports that accept transfers (the ring input, the ADC input and the JTAG port) accept none while the logic behind them
is in reset. Samples arriving while capture is in reset are not counted. The ring stage and the TAP leave reset
through two-stage synchronizers on their own clocks, so a frame whose first bit comes in the first two ``ring_clk``
cycles after ``rst_n`` rises may be dropped, and the TAP stays in Test-Logic-Reset for the first two ``tck`` rising
edges after ``trst_n`` or ``rst_n`` rises.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring write and the sequencer on one channel's state
     - the write is merged into the channel's next write-back and takes effect from the following block
   * - ring write to channel state with no blocks arriving (capture in reset or ADC stopped)
     - the sequencer is idle, so the write goes straight into the memory
   * - two ring frames to one register
     - executed in arrival order; the later write wins, and a read after a write returns the written value
   * - a time mark near a block boundary
     - a mark in the core cycle in which a block starts, or later, selects the next block
   * - a time mark near an epoch
     - the states taken are those after the selected block, with ``epoch_count`` counting any epoch inside it
   * - a dump and the last write-back of its bank
     - the dump reads the bank only after the bank's last write-back has landed
   * - an epoch while the other bank's record is still waiting
     - the bank flip waits (see Epochs and banks), so no record is overwritten
   * - capture and a core read of one buffer block
     - capture never writes a block that the core has not finished; it drops the new block instead
   * - a status request while a status record is waiting
     - one status record is sent
   * - a time mark while the previous one is still in progress
     - the new mark is dropped and the mark dropped flag is set
   * - a ``METRIC_FLOOR`` or ``METRIC_FRACTION`` write and a dump
     - the record takes the values in force when its prompt metric is formed: the old or the new value, for all of
       its flags (see Metrics)

Test access
-----------

The JTAG TAP has a 4-bit instruction register and no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0x1 (selected after reset)
     - 32 bits, 0x10004D43
   * - MBIST_CTRL
     - 0x8
     - 10 bits: [0] start, [9:1] macro mask
   * - MBIST_STATUS
     - 0x9
     - 12 bits: [0] busy, [1] done, [2] pass, [11:3] fail flag per macro
   * - BYPASS
     - 0xF and every other code
     - 1 bit

An Update-DR of MBIST_CTRL with start set runs March C- on every macro in the mask, at speed on ``core_clk``. The
macros are numbered 0 to 5 for the accumulator memories ACC0 to ACC5, 6 for the state memory and 7 and 8 for the
sample buffer memories SBUF0 and SBUF1. Both ports of each sample buffer memory are tested. March C- makes ten
accesses to every word, so a run takes at least 2,560 core cycles for each port pass over 256 words (about 5,130
cycles with both passes). MBIST_STATUS keeps the last run's result until the next run or ``rst_n``. It reads 0 after
``rst_n``, and a run with an empty mask ends with done and pass. An Update-DR with start set while a run is busy
starts one more run when that run ends. A BIST run overwrites the memories' contents, so it is run with the datapath
and capture in reset and the channels set up afresh afterwards.

In scan test (``test_mode`` = 1) every clock comes from ``core_clk`` and every synchronized reset follows ``rst_n``
directly. The scan chains run from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en`` is 1, and every clock gate is
open while ``scan_en`` is 1. Shift runs at 25 MHz (a 40 ns ``core_clk`` cycle). The tester changes ``scan_in`` and
``scan_en`` between 5 ns and 10 ns after a rising edge of ``core_clk`` (``scan_en`` from 0 ns). It strobes
``scan_out`` and every other output that changes on the rising edge from 10 ns after that edge until the next one.
``tdo`` changes on the falling edge, and ``res_clk`` (then ``core_clk``) falls there, about 20 ns into the cycle, so
the tester strobes these two from 30 ns after the rising edge until the next one. With ``test_mode`` at 1 and
``scan_en`` at 0 the chip works as in functional use, with these differences:

* ``adc_clk``, ``ring_clk`` and ``tck`` are not used. Capture takes a sample at every ``core_clk`` edge, so blocks are
  always waiting, and the ring and the TAP are clocked by ``core_clk`` with their functional latencies. A ring command
  on channel state waits for a free cycle of the state memory's port, which comes only while the sequencer is idle, so
  software sends such commands with ``CONTROL`` bit 1 set, or with bit 0 set once the block in flight has ended and
  written back its last channel, 133 core cycles after the write that sets bit 0 takes effect (the third ring frame
  after that write). While blocks run, the command's response leaves before it has been executed (a read returns the
  command's own data field), and no later ring command is executed until it completes, which can take thousands of
  core cycles.
* Capture is reset by ``rst_n`` alone, and sample 0 is the one on the pins at the first ``core_clk`` edge after the
  release. CONTROL bit 0 still keeps blocks from the core, which skips every block written meanwhile, so capture
  does not overrun. The first block processed after the release is the one being written then, or the one just
  finished when the release comes within about four core cycles of its last word.
* The ring answers a frame whose first bit arrives two cycles after the release, and the TAP leaves Test-Logic-Reset
  at the first ``tck`` (here ``core_clk``) edge after it.
* ``res_clk`` is ``core_clk``, and a record nibble changes at the ``core_clk`` edge that starts phase 3, once every
  four core cycles.
* At 18 taps or more, an epoch record can pause with ``res_frame`` low and continue later (see Result records).
