import random

import numpy as np
import pytest

from model import Chip, channel_words, decode_state, encode_state
from model.corr_model import wrap24
from scalar_channel import run_block

CONSTANT = [(1, 0)] * 64


def running_chip(strobe_mode=0, pulses=(0, 0, 0), num_taps=16):
    chip = Chip(num_taps=num_taps)
    chip.write(0x001, 0)
    for tap in range(num_taps):
        chip.write(0x020 + tap, tap)
    chip.write(0x006, strobe_mode)
    for number, pulse in enumerate(pulses):
        chip.write(0x007 + number, pulse)
    return chip


def start(chip, channel=0, **fields):
    chip.write_channel(channel, encode_state(fields))
    chip.write(0x003, chip.read(0x003) | (1 << channel))


def pulse(start_value, width, negative=False):
    return (start_value & 0xFF) | (width << 8) | (int(negative) << 16)


def test_tap_signs_and_wipeoff():
    chip = running_chip()
    start(chip, window=0b0010)
    chip.process_block(CONSTANT, 0)
    taps = chip.accumulators[0, 0]
    for tap in range(8):
        assert tuple(taps[tap]) == (448, -64)
    for tap in range(8, 16):
        assert tuple(taps[tap]) == (-448, 64)
    assert tuple(taps[16]) == (0, 0)


def single_sample(number):
    return [(1, 0) if n == number else (0, 0) for n in range(64)]


def test_tap_reads_chip_after_next():
    chip = running_chip()
    start(chip, window=0b1000, code_frac=44 << 26, code_rate=1 << 29)
    chip.process_block(single_sample(7), 0)
    taps = chip.accumulators[0, 0]
    # sample 7 sits at position 100, where offsets 32 and 48 reach chip c + 2
    assert [int(taps[tap][0]) for tap in range(16)] == [7] * 14 + [-7] * 2


def test_carrier_advance_and_rotation():
    chip = running_chip()
    start(chip, carrier_phase=0x0800_0000, carrier_freq=0x0100_0000)
    chip.process_block([(0, 1)] * 64, 0)
    state = chip.channel_fields(0)
    assert state["carrier_phase"] == 0x4800_0000
    phase = [(0x0800_0000 + n * 0x0100_0000) >> 27 for n in range(64)]
    assert phase[0] == 1 and phase[63] == 8
    wiped_i = sum({1: 2, 2: 3, 3: 4, 4: 5, 5: 6, 6: 7, 7: 7, 8: 7, 9: 7}[p] for p in phase)
    wiped_q = sum({1: 7, 2: 6, 3: 5, 4: 4, 5: 3, 6: 2, 7: 1, 8: -1, 9: -2}[p] for p in phase)
    assert tuple(chip.accumulators[0, 0][8]) == (wiped_i, wiped_q)


@pytest.mark.parametrize("position, window, pulses, mode, expected", [
    (5, 0b0010, (pulse(-8, 16), 0, 0), 1, -1),
    (5, 0b0010, (pulse(-8, 16), 0, 0), 2, -1),
    (5, 0b0011, (pulse(-8, 16), 0, 0), 1, -1),
    (5, 0b0011, (pulse(-8, 16), 0, 0), 2, 0),
    (5, 0b0000, (pulse(-8, 16, True), 0, 0), 1, -1),
    (5, 0b0010, (pulse(-8, 16, True), 0, 0), 2, 1),
    (5, 0b0010, (pulse(-8, 0), pulse(0, 8, True), pulse(0, 32)), 1, 1),
    (5, 0b0010, (pulse(8, 4), 0, 0), 1, 0),
    (5, 0b0010, (pulse(-8, 13), 0, 0), 1, 0),
    (5, 0b0010, (pulse(-8, 14), 0, 0), 1, -1),
    (5, 0b0010, (pulse(-8, 13), 0, 0), 3, 0),
    (5, 0b0010, (pulse(-8, 13), 0, 0), 0, 0),
    (31, 0b0010, (pulse(31, 1), 0, 0), 1, -1),
    (32, 0b0100, (pulse(-32, 1), 0, 0), 2, -1),
    (32, 0b0110, (pulse(-32, 1), 0, 0), 2, 0),
])
def test_strobe_cases(position, window, pulses, mode, expected):
    chip = running_chip(mode, pulses)
    start(chip, window=window, code_frac=position << 26)
    chip.process_block(CONSTANT, 0)
    assert tuple(chip.accumulators[0, 0][16]) == (448 * expected, -64 * expected)


@pytest.mark.parametrize("window, pulses, mode, expected", [
    (0b1000, (pulse(-32, 8), 0, 0), 1, -1),
    (0b1000, (pulse(-32, 8), 0, 0), 2, -1),
    (0b1100, (pulse(-32, 8), 0, 0), 2, 0),
    (0b0000, (pulse(-32, 8), 0, 0), 1, 1),
    (0b0000, (pulse(-32, 4), 0, 0), 1, 0),
])
def test_strobe_after_second_edge(window, pulses, mode, expected):
    chip = running_chip(mode, pulses)
    start(chip, window=window, code_frac=44 << 26, code_rate=1 << 29)
    chip.process_block(single_sample(7), 0)
    # position 100: the edge at 128 lies between chips c + 1 and c + 2, d = -28
    assert tuple(chip.accumulators[0, 0][16]) == (7 * expected, -1 * expected)


@pytest.mark.parametrize("code_rate, aid_center, aid_gain, carrier_freq, rate", [
    (1000, 0, 0x1000, 0x0010_0000, 1256),
    (1000, 0x0020_0000, 0x1000, 0x0010_0000, 744),
    (1000, 1, 1, 0, 999),
    (10, 0x0020_0000, 0xFFFF, 0x0010_0000, 0),
    (1 << 29, 0, 0, 0x1234_5678, 1 << 29),
    (0xFFFF_FFFF, 0, 0, 0, 1 << 29),
    (0xFFFF_FFFF, 0x8000_0000, 0xFFFF, 0x7FFF_FFFF, 1 << 29),
])
def test_effective_rate(code_rate, aid_center, aid_gain, carrier_freq, rate):
    chip = running_chip()
    chip.write(0x004, aid_center)
    chip.write(0x005, aid_gain)
    start(chip, code_rate=code_rate, carrier_freq=carrier_freq, chip_count=3)
    chip.process_block(CONSTANT, 0)
    state = chip.channel_fields(0)
    travelled = (state["chip_count"] - 3) * 2**32 + state["code_frac"]
    assert travelled == 64 * rate


def test_code_follows_generator_at_top_rate():
    chip = running_chip()
    chip.write_channel(0, channel_words(9, 40, 0x8000_0000, 1 << 29, 0, 0, epoch_count=3))
    chip.write(0x003, 1)
    for block in range(3):
        chip.process_block(CONSTANT, 64 * block)
    assert chip.state[0][:3] == channel_words(9, 64, 0x8000_0000, 1 << 29, 0, 0, epoch_count=3)[:3]


def test_epoch_count_wraps():
    chip = running_chip()
    chip.write_channel(0, channel_words(4, 1020, 0, 1 << 29, 0, 0, epoch_count=0xFFFF))
    chip.write(0x003, 1)
    chip.process_block(CONSTANT, 0)
    state = chip.channel_fields(0)
    assert state["chip_count"] == 5
    assert state["epoch_count"] == 0


def random_registers(rng, num_taps):
    return {
        "tap_offset": [rng.randrange(16) for _ in range(num_taps)],
        "aid_center": rng.getrandbits(32),
        "aid_gain": rng.choice([0, rng.getrandbits(16), 0xFFFF]),
        "strobe_mode": rng.randrange(4),
        "strobe_pulse": [rng.getrandbits(14) | (rng.getrandbits(1) << 16) for _ in range(3)],
    }


@pytest.mark.parametrize("seed", range(12))
def test_against_scalar_reading(seed):
    rng = random.Random(seed)
    num_taps = rng.choice([12, 16, 17, 20])
    registers = random_registers(rng, num_taps)
    chip = Chip(num_taps=num_taps)
    chip.write(0x001, 0)
    for tap, index in enumerate(registers["tap_offset"]):
        chip.write(0x020 + tap, index)
    chip.write(0x004, registers["aid_center"])
    chip.write(0x005, registers["aid_gain"])
    chip.write(0x006, registers["strobe_mode"])
    for number, value in enumerate(registers["strobe_pulse"]):
        chip.write(0x007 + number, value)

    words = {}
    for channel in range(16):
        state = {
            "carrier_phase": rng.getrandbits(32),
            "carrier_freq": rng.getrandbits(32),
            "code_frac": rng.getrandbits(32),
            "code_rate": rng.choice([rng.getrandbits(29), rng.getrandbits(32), 1 << 29, 0]),
            "g1": rng.getrandbits(10),
            "g2": rng.getrandbits(10),
            "window": rng.getrandbits(4),
            "chip_count": rng.choice([rng.randrange(1023), 1020, 1022]),
            "epoch_count": rng.getrandbits(16),
            "first_block": 1,
        }
        words[channel] = encode_state(state)
        chip.write_channel(channel, words[channel])
    chip.write(0x003, 0xFFFF)

    totals = {channel: None for channel in range(16)}
    for block in range(3):
        samples = [(rng.randrange(-8, 8), rng.randrange(-8, 8)) for _ in range(64)]
        before = {channel: decode_state(chip.state[channel]) for channel in range(16)}
        chip.process_block(samples, 64 * block)
        for channel in range(16):
            expected_words, sums, _ = run_block(words[channel], samples, registers)
            assert chip.state[channel][:3] == expected_words[:3]
            words[channel] = chip.state[channel]
            bank = before[channel]["bank"]
            if block == 0 or before[channel]["first_block"]:
                totals[channel] = wrap24(np.array(sums))
            else:
                totals[channel] = wrap24(totals[channel] + np.array(sums))
            assert (chip.accumulators[channel, bank] == totals[channel]).all()
