import time

import numpy as np

from model import CHIP_RATE, SAMPLE_RATE, Chip, Signal, adc_stream, frequency_word, rate_word, tracking_words

INTERMEDIATE = 2.5e6


def test_stream_is_repeatable_and_in_range():
    signals = [Signal(prn=3, code_phase=12.5, doppler=1200.0, amplitude=1.5)]
    first = adc_stream(10000, 42, signals, intermediate_frequency=INTERMEDIATE)
    again = adc_stream(10000, 42, signals, intermediate_frequency=INTERMEDIATE)
    other = adc_stream(10000, 43, signals, intermediate_frequency=INTERMEDIATE)
    assert first.shape == (10000, 2)
    assert (first == again).all()
    assert not (first == other).all()
    assert first.min() >= -8 and first.max() <= 7


def test_stream_in_pieces():
    signals = [Signal(prn=7, code_phase=300.25, doppler=-800.0)]
    whole = adc_stream(12000, 5, signals, intermediate_frequency=INTERMEDIATE)
    pieces = [adc_stream(3000, 5, signals, intermediate_frequency=INTERMEDIATE, first_sample=start)
              for start in range(0, 12000, 3000)]
    assert (np.concatenate(pieces) == whole).all()


def test_words():
    assert rate_word(CHIP_RATE) == round(2**32 * 1.023 / 45.012)
    assert frequency_word(SAMPLE_RATE / 4) == 0x4000_0000
    assert frequency_word(-SAMPLE_RATE / 4) == 0xC000_0000


def test_nominal_epochs_are_703_or_704_blocks():
    chip = Chip()
    chip.write(0x001, 0)
    signal = Signal(prn=1)
    chip.write_channel(0, tracking_words(signal, 0))
    chip.write(0x003, 1)
    zero = np.zeros((64, 2), dtype=np.int64)
    blocks = []
    for block in range(4 * 704):
        blocks += [record["fields"]["blocks"] for record in chip.process_block(zero, 64 * block)]
    # 45,012 samples a code period: 703.3 blocks
    assert set(blocks) <= {703, 704}
    assert len(blocks) == 4
    # the fourth epoch ends in block 2813 (4 x 703.3 = 2813.25)
    assert sum(blocks) == 2814


def test_tracked_signal_peaks_on_prompt():
    signal = Signal(prn=12, code_phase=517.3, doppler=2100.0, amplitude=1.0, rate_scale=5.0)
    samples = adc_stream(300 * 64, 11, [signal], intermediate_frequency=INTERMEDIATE)
    chip = Chip()
    chip.write(0x001, 0)
    for tap, index in enumerate([8, 0, 15, 4, 12, 6, 10, 7, 9, 8, 8, 8, 8, 8, 8, 8]):
        chip.write(0x020 + tap, index)
    chip.write(0x00A, (0x40 << 8) | 0x40)
    chip.write_channel(0, tracking_words(signal, 0, INTERMEDIATE))
    chip.write_channel(1, tracking_words(signal, 0, INTERMEDIATE, code_offset=5.0))
    chip.write(0x003, 0x3)
    records = []
    for block in range(300):
        records += chip.process_block(samples[64 * block:64 * block + 64], 64 * block)
    tracked = [record for record in records if record["channel"] == 0 and record["fields"]["blocks"] > 100]
    assert tracked
    for record in tracked:
        prompt_i, prompt_q = record["taps"][0]
        assert prompt_i > 20 * abs(prompt_q)
        # one chip early and three quarters of a chip late
        assert abs(record["taps"][1][0]) < prompt_i / 5
        assert prompt_i / 10 < record["taps"][2][0] < prompt_i / 2
        # the pairs at +-4, +-8 and +-12 (1/64 chip) stay balanced about prompt
        assert record["fields"]["flags"] & 0b0101_0100 == 0
    offset = [record for record in records if record["channel"] == 1 and record["fields"]["blocks"] > 100]
    for record in offset:
        assert abs(record["taps"][0][0]) < tracked[0]["taps"][0][0] / 5


def test_workload_speed():
    signals = [Signal(prn=prn, code_phase=61.0 * prn, doppler=300.0 * prn - 2000.0, amplitude=0.8, rate_scale=5.0)
               for prn in range(1, 9)]
    samples = adc_stream(1400 * 64, 1, signals, intermediate_frequency=INTERMEDIATE)
    chip = Chip()
    chip.write(0x001, 0)
    chip.write(0x006, 2)
    chip.write(0x007, (0xF8 & 0xFF) | (16 << 8))
    for channel in range(16):
        chip.write_channel(channel, tracking_words(signals[channel % 8], 0, INTERMEDIATE, code_offset=channel // 8))
    chip.write(0x003, 0xFFFF)
    began = time.perf_counter()
    count = 0
    for block in range(1400):
        count += len(chip.process_block(samples[64 * block:64 * block + 64], 64 * block))
    assert time.perf_counter() - began < 60
    assert count >= 16 * 6
