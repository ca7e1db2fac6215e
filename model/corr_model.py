"""Bit-exact reference model of the Mullingar-CORR correlator."""

import math
import random

import numpy as np

from .ca_code import CODE_LENGTH, ca_code, ca_state, chip_value, g2_initial_state, step_g1, step_g2
from .records import pack_record, signed, unpack_record
from .state import STATE_FIELDS, channel_words, code_phase, decode_state, encode_state
from .stimulus import (
    CHIP_RATE,
    L1_FREQUENCY,
    SAMPLE_RATE,
    Signal,
    adc_stream,
    frequency_word,
    rate_word,
    tracking_words,
)

__all__ = [
    "BLOCK_SAMPLES", "CHIP_RATE", "CODE_LENGTH", "L1_FREQUENCY", "NUM_CHANNELS", "OFFSET_TABLE", "REGISTER",
    "SAMPLE_RATE", "STATE_FIELDS", "Chip", "Signal", "adc_stream", "block_samples", "block_words", "ca_code",
    "ca_state", "channel_words", "code_phase", "cos_table", "decode_state", "encode_state", "frequency_word",
    "g2_initial_state", "magnitude", "metric_flags", "pack_record", "rate_word", "sin_table", "tracking_words",
    "unpack_record",
]

MASK32 = 0xFFFFFFFF
NUM_CHANNELS = 16
BLOCK_SAMPLES = 64
RATE_LIMIT = 1 << 29

OFFSET_TABLE = (-64, -48, -32, -24, -16, -12, -8, -4, 0, 4, 8, 12, 16, 24, 32, 48)

cos_table = tuple(math.floor(7 * math.cos(2 * math.pi * (p + 0.5) / 32) + 0.5) for p in range(32))
sin_table = tuple(math.floor(7 * math.sin(2 * math.pi * (p + 0.5) / 32) + 0.5) for p in range(32))
COS_ARRAY = np.array(cos_table, dtype=np.int64)
SIN_ARRAY = np.array(sin_table, dtype=np.int64)

REGISTER = {
    "ID": 0x000,
    "CONTROL": 0x001,
    "STATUS": 0x002,
    "CHANNEL_ENABLE": 0x003,
    "AID_CENTER": 0x004,
    "AID_GAIN": 0x005,
    "STROBE_MODE": 0x006,
    "STROBE_PULSE0": 0x007,
    "STROBE_PULSE1": 0x008,
    "STROBE_PULSE2": 0x009,
    "METRIC_FRACTION": 0x00A,
    "STATUS_REQUEST": 0x00B,
    "SAMPLE_COUNT": 0x00C,
    "CORE_CYCLE": 0x00D,
    "TAP_OFFSET": 0x020,
    "CHANNEL_STATE": 0x400,
}


def block_words(samples):
    samples = np.asarray(samples, dtype=np.int64).reshape(BLOCK_SAMPLES, 2)
    words = []
    for j in range(8):
        word = 0
        for k in range(8):
            sample_i, sample_q = samples[8 * j + k]
            word |= (int(sample_i) & 0xF) << (8 * k)
            word |= (int(sample_q) & 0xF) << (8 * k + 4)
        words.append(word)
    return words


def block_samples(words):
    samples = []
    for word in words:
        for k in range(8):
            samples.append((signed(word >> (8 * k), 4), signed(word >> (8 * k + 4), 4)))
    return samples


def wrap24(values):
    return ((values + (1 << 23)) & 0xFFFFFF) - (1 << 23)


def magnitude(tap_i, tap_q):
    larger = max(abs(tap_i), abs(tap_q))
    smaller = min(abs(tap_i), abs(tap_q))
    return larger + (smaller >> 1)


def metric_flags(taps, num_taps, metric_fraction):
    difference_fraction = metric_fraction & 0xFF
    sum_fraction = (metric_fraction >> 8) & 0xFF
    prompt = magnitude(*taps[0])
    flags = 0
    for pair in range((num_taps - 1) // 2):
        early = magnitude(*taps[2 * pair + 1])
        late = magnitude(*taps[2 * pair + 2])
        if abs(early - late) > (prompt * difference_fraction) >> 8:
            flags |= 1 << (2 * pair)
        if early + late < (prompt * sum_fraction) >> 8:
            flags |= 1 << (2 * pair + 1)
    return flags & 0xFFFF


class Chip:
    """Registers, channel state and accumulators of one chip, advanced block by block.

    Blocks are fed in the order the chip processes them; `block_index` is the index of the block's first sample.
    Records come out of `process_block` and are also queued for `records()`.
    """

    def __init__(self, num_taps=16, auto_dump=True, seed=None):
        if not 12 <= num_taps <= 20:
            raise ValueError("NUM_TAPS must be 12 to 20")
        self.num_taps = num_taps
        self.auto_dump = auto_dump

        if seed is None:
            self.state = [[0, 0, 0, 0] for _ in range(NUM_CHANNELS)]
        else:
            generator = random.Random(seed)
            self.state = [[generator.getrandbits(64) for _ in range(4)] for _ in range(NUM_CHANNELS)]
        self.accumulators = np.zeros((NUM_CHANNELS, 2, num_taps + 1, 2), dtype=np.int64)

        self.sample_count = 0
        self.core_cycle = 0
        self.reset()

    # resets

    def reset(self):
        """rst_n: registers to reset values, records dropped; state and accumulators kept."""
        self.control = 0x3
        self.status_flags = 0
        self.channel_enable = 0
        self.aid_center = 0
        self.aid_gain = 0
        self.strobe_mode = 0
        self.strobe_pulse = [0, 0, 0]
        self.metric_fraction = 0
        self.tap_offset = [8] * self.num_taps
        self.mark_number = 0
        self.last_block_index = 0
        self._queue = []
        self._restart = 0
        self._dump_busy = [False] * NUM_CHANNELS
        self._armed_mark = None
        self._last_taken = None

    def _stop_datapath(self):
        self._queue = []
        self._dump_busy = [False] * NUM_CHANNELS
        self._armed_mark = None

    @property
    def datapath_in_reset(self):
        return bool(self.control & 0x2)

    @property
    def capture_in_reset(self):
        return bool(self.control & 0x1)

    # registers

    def read(self, address):
        address &= 0x7FF
        if address >= 0x400:
            if address >= 0x400 + 8 * NUM_CHANNELS:
                return 0
            channel, word, half = (address - 0x400) >> 3, (address >> 1) & 3, address & 1
            return (self.state[channel][word] >> (32 * half)) & MASK32
        if 0x020 <= address < 0x020 + self.num_taps:
            return self.tap_offset[address - 0x020]
        if 0x007 <= address <= 0x009:
            return self.strobe_pulse[address - 0x007]
        values = {
            0x000: (0x4D43 << 16) | (0x01 << 8) | self.num_taps,
            0x001: self.control,
            0x002: self.status_flags | ((self.control & 0x3) << 2),
            0x003: self.channel_enable,
            0x004: self.aid_center,
            0x005: self.aid_gain,
            0x006: self.strobe_mode,
            0x00A: self.metric_fraction,
            0x00C: self.sample_count & MASK32,
            0x00D: self.core_cycle & MASK32,
        }
        return values.get(address, 0)

    def write(self, address, value):
        address &= 0x7FF
        value &= MASK32
        if address >= 0x400:
            if address < 0x400 + 8 * NUM_CHANNELS:
                channel, word, half = (address - 0x400) >> 3, (address >> 1) & 3, address & 1
                kept = self.state[channel][word] & ~(MASK32 << (32 * half))
                self.state[channel][word] = kept | (value << (32 * half))
        elif 0x020 <= address < 0x020 + self.num_taps:
            self.tap_offset[address - 0x020] = value & 0xF
        elif 0x007 <= address <= 0x009:
            self.strobe_pulse[address - 0x007] = value & 0x13FFF
        elif address == 0x001:
            previous = self.control
            self.control = value & 0x3
            if self.control & ~previous & 0x2:
                self._stop_datapath()
            if previous & ~self.control & 0x2:
                self._restart = 0xFFFF
        elif address == 0x002:
            self.status_flags &= ~value & 0x3
        elif address == 0x003:
            self._restart |= value & ~self.channel_enable & 0xFFFF
            self.channel_enable = value & 0xFFFF
        elif address == 0x004:
            self.aid_center = value
        elif address == 0x005:
            self.aid_gain = value & 0xFFFF
        elif address == 0x006:
            self.strobe_mode = value & 0x3
        elif address == 0x00A:
            self.metric_fraction = value & 0xFFFF
        elif address == 0x00B:
            self.request_status()

    def write_channel(self, channel, words):
        for word, value in enumerate(words):
            self.write(0x400 + 8 * channel + 2 * word, value & MASK32)
            self.write(0x400 + 8 * channel + 2 * word + 1, (value >> 32) & MASK32)

    def channel_fields(self, channel):
        return decode_state(self.state[channel])

    # sticky flags set by events outside the model

    def set_overrun(self):
        self.status_flags |= 0x1

    # records

    def _queue_record(self, record):
        record["nibbles"] = pack_record(record)
        self._queue.append(record)
        return record

    def records(self):
        """Yield and remove every queued record, each a dictionary that also holds its nibbles."""
        while self._queue:
            yield self._queue.pop(0)

    def pending_records(self):
        return list(self._queue)

    def request_status(self, sample=None, block=None):
        """Queue a status record unless one is already waiting."""
        if self.datapath_in_reset:
            return None
        if any(record["type"] == "status" for record in self._queue):
            return None
        fields = {
            "status": self.read(0x002),
            "sample": self.sample_count if sample is None else sample,
            "block": self.last_block_index if block is None else block,
        }
        return self._queue_record({"type": "status", "channel": None, "fields": fields})

    def dump_done(self, channel):
        """The dump has read the other bank of `channel`, so its next flip may go ahead."""
        self._dump_busy[channel] = False

    # time marks

    def time_mark(self, block_index=None, cycle=0, sample=0, mask=None):
        """A mark taken from the block at `block_index` (None: the next block processed).

        When that block has already been processed the record is made at once from the states after it;
        otherwise the mark waits for it. Returns the record, or None while waiting or when the mark is lost.
        """
        if self.datapath_in_reset:
            return None
        if self._armed_mark is not None:
            self.status_flags |= 0x2
            return None
        mark = {"block": block_index, "cycle": cycle, "sample": sample, "mask": mask}
        taken = self._last_taken
        if block_index is not None and taken is not None and taken["block"] == block_index:
            return self._take_mark(mark, taken)
        mark["enabled"] = self.channel_enable
        self._armed_mark = mark
        return None

    def _take_mark(self, mark, taken):
        mask = taken["mask"]
        if "enabled" in mark:
            mask &= mark["enabled"]
        if mark["mask"] is not None:
            mask &= mark["mask"]
        channels = {
            channel: dict(taken["channels"][channel])
            for channel in range(NUM_CHANNELS) if (mask >> channel) & 1
        }
        fields = {
            "mark": self.mark_number,
            "cycle": mark["cycle"] & MASK32,
            "sample": mark["sample"] & MASK32,
            "reference": (taken["block"] + BLOCK_SAMPLES) & MASK32,
            "mask": mask,
        }
        self.mark_number = (self.mark_number + 1) & 0xFF
        self._armed_mark = None
        return self._queue_record({"type": "time_mark", "channel": None, "fields": fields, "channels": channels})

    # block processing

    def _offsets(self):
        return np.array([OFFSET_TABLE[index] for index in self.tap_offset], dtype=np.int64)

    def _strobe(self, positions, windows):
        strobe = np.zeros(positions.shape, dtype=np.int64)
        if self.strobe_mode not in (1, 2):
            return strobe

        edge = (positions + 32) >> 6
        distance = positions - 64 * edge
        before = (windows >> edge) & 1
        after = (windows >> (edge + 1)) & 1
        after_value = 1 - 2 * after

        open_samples = np.ones(positions.shape, dtype=bool)
        for pulse in self.strobe_pulse:
            start = signed(pulse, 8)
            width = (pulse >> 8) & 0x3F
            if width == 0:
                continue
            sign = -1 if (pulse >> 16) & 1 else 1
            hit = open_samples & (distance >= start) & (distance < start + width)
            strobe[hit] = sign * after_value[hit]
            open_samples &= ~hit

        if self.strobe_mode == 2:
            strobe[before == after] = 0
        return strobe

    def process_block(self, samples, block_index):
        """Run every enabled channel over one block of 64 (I, Q) samples; return the records it produced.

        Nothing happens while capture or datapath is held in reset, since the chip then processes no block.
        """
        if self.control & 0x3:
            return []
        samples = np.asarray(samples, dtype=np.int64).reshape(BLOCK_SAMPLES, 2)
        produced = []
        channels = [channel for channel in range(NUM_CHANNELS) if (self.channel_enable >> channel) & 1]
        taken = {"block": block_index, "mask": 0, "channels": {}}

        if channels:
            produced += self._run_channels(channels, samples, taken)

        self.last_block_index = block_index & MASK32
        self._last_taken = taken
        mark = self._armed_mark
        if mark is not None and (mark["block"] is None or mark["block"] == block_index):
            produced.append(self._take_mark(mark, taken))
        return produced

    def _run_channels(self, channels, samples, taken):
        count = len(channels)
        fields = [decode_state(self.state[channel]) for channel in channels]

        # integration start
        for channel, state in zip(channels, fields):
            if (self._restart >> channel) & 1:
                state["first_block"] = 1
                state["block_count"] = 0
                state["epoch_pending"] = 0
            if state["first_block"]:
                state["start_phase"] = code_phase(state["chip_count"], state["code_frac"])
                state["start_epoch"] = state["epoch_count"]
        for channel in channels:
            self._restart &= ~(1 << channel)

        def column(name):
            return np.array([state[name] for state in fields], dtype=np.int64)

        # carrier wipe-off
        carrier_phase = column("carrier_phase")
        carrier_freq = column("carrier_freq")
        sample_number = np.arange(BLOCK_SAMPLES, dtype=np.int64)
        phases = (carrier_phase[:, None] + sample_number[None, :] * carrier_freq[:, None]) & MASK32
        table_index = phases >> 27
        cosine = COS_ARRAY[table_index]
        sine = SIN_ARRAY[table_index]
        sample_i = samples[:, 0][None, :]
        sample_q = samples[:, 1][None, :]
        wiped_i = sample_i * cosine + sample_q * sine
        wiped_q = sample_q * cosine - sample_i * sine

        # effective code rate
        doppler = carrier_freq - self.aid_center
        doppler = ((doppler + (1 << 31)) & MASK32) - (1 << 31)
        rate = column("code_rate") + ((doppler * self.aid_gain) >> 24)
        rate = np.clip(rate, 0, RATE_LIMIT)

        # code NCO and generator, word by word
        code_frac = column("code_frac")
        g1 = column("g1")
        g2 = column("g2")
        window = column("window")
        chip_count = column("chip_count")
        epoch_count = column("epoch_count")
        epoch_seen = np.zeros(count, dtype=bool)
        lane = np.arange(8, dtype=np.int64)
        positions = np.empty((count, 8, 8), dtype=np.int64)
        windows = np.empty((count, 8, 8), dtype=np.int64)
        for j in range(8):
            positions[:, j, :] = (code_frac[:, None] + lane[None, :] * rate[:, None]) >> 26
            windows[:, j, :] = window[:, None]
            code_frac = code_frac + 8 * rate
            carry = (code_frac >> 32) != 0
            code_frac &= MASK32
            g1 = np.where(carry, step_g1(g1), g1)
            g2 = np.where(carry, step_g2(g2), g2)
            window = np.where(carry, (window >> 1) | (chip_value(g1, g2) << 3), window)
            wrap = carry & (chip_count == CODE_LENGTH - 1)
            chip_count = np.where(wrap, 0, np.where(carry, (chip_count + 1) & 0x3FF, chip_count))
            epoch_count = np.where(wrap, (epoch_count + 1) & 0xFFFF, epoch_count)
            epoch_seen |= wrap
        positions = positions.reshape(count, BLOCK_SAMPLES)
        windows = windows.reshape(count, BLOCK_SAMPLES)

        # chip-shape taps and strobe
        place = ((positions[:, None, :] + self._offsets()[None, :, None]) >> 6) + 1
        chip_bits = (windows[:, None, :] >> place) & 1
        references = np.concatenate(
            [1 - 2 * chip_bits, self._strobe(positions, windows)[:, None, :]], axis=1)
        sum_i = (references * wiped_i[:, None, :]).sum(axis=2)
        sum_q = (references * wiped_q[:, None, :]).sum(axis=2)
        sums = np.stack([sum_i, sum_q], axis=2)

        # accumulation, flips and write-back
        produced = []
        carrier_after = (carrier_phase + BLOCK_SAMPLES * carrier_freq) & MASK32
        for row, (channel, state) in enumerate(zip(channels, fields)):
            bank = state["bank"]
            if state["first_block"]:
                self.accumulators[channel, bank] = wrap24(sums[row])
            else:
                self.accumulators[channel, bank] = wrap24(self.accumulators[channel, bank] + sums[row])

            state["carrier_phase"] = int(carrier_after[row])
            state["code_frac"] = int(code_frac[row])
            state["g1"] = int(g1[row])
            state["g2"] = int(g2[row])
            state["window"] = int(window[row])
            state["chip_count"] = int(chip_count[row])
            state["epoch_count"] = int(epoch_count[row])
            state["block_count"] = (state["block_count"] + 1) & 0xFFF
            state["epoch_pending"] |= int(epoch_seen[row])
            state["first_block"] = 0

            if state["epoch_pending"] and not self._dump_busy[channel]:
                produced.append(self._dump(channel, state))
                state["bank"] ^= 1
                state["first_block"] = 1
                state["block_count"] = 0
                state["epoch_pending"] = 0
                state["start_phase"] = code_phase(state["chip_count"], state["code_frac"])
                state["start_epoch"] = state["epoch_count"]
                self._dump_busy[channel] = not self.auto_dump

            self.state[channel] = encode_state(state)
            taken["mask"] |= 1 << channel
            taken["channels"][channel] = {
                "carrier_phase": state["carrier_phase"],
                "code_phase": code_phase(state["chip_count"], state["code_frac"]),
                "epoch_count": state["epoch_count"],
            }
        return produced

    def _dump(self, channel, state):
        bank = state["bank"]
        taps = [(int(tap_i), int(tap_q)) for tap_i, tap_q in self.accumulators[channel, bank]]
        fields = {
            "epoch": state["start_epoch"],
            "blocks": state["block_count"],
            "phase": state["start_phase"],
            "flags": metric_flags(taps, self.num_taps, self.metric_fraction),
        }
        record = {"type": "epoch", "channel": channel, "fields": fields, "taps": taps, "bank": bank}
        return self._queue_record(record)
