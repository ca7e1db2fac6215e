import numpy as np

from model import Chip, channel_words, code_phase, decode_state, encode_state
from model.corr_model import magnitude, metric_flags

CONSTANT = [(1, 0)] * 64
TOP_RATE = 1 << 29


def running_chip(**options):
    chip = Chip(**options)
    chip.write(0x001, 0)
    return chip


def test_magnitude():
    assert magnitude(3, -4) == 5
    assert magnitude(-7, 0) == 7
    assert magnitude(5, 5) == 7
    assert magnitude(-(1 << 23), -(1 << 23)) == (1 << 23) + (1 << 22)


def test_metric_flags_hand_case():
    taps = [(100, 0), (60, 0), (20, 10), (-30, 40), (50, -50)] + [(0, 0)] * 12
    # pair 0: 60 - 25 = 35 > 25 and 85 < 87; pair 1: |55 - 75| = 20 <= 25 and 130 >= 87
    # pairs 2 to 6 are all zero: no difference, and a sum of 0 < 87
    assert metric_flags(taps, 16, (0xE0 << 8) | 0x40) == 0b10_10_10_10_10_00_11


def test_metric_flags_thresholds_are_strict():
    taps = [(100, 0), (50, 0), (25, 0)] + [(50, 0), (50, 0)] * 7
    # pair 0: difference 25 against 25 and then 24, sum 75 against 75 and then 76
    assert metric_flags(taps, 16, (0xC0 << 8) | 0x40) & 0x3 == 0
    assert metric_flags(taps, 16, (0xC3 << 8) | 0x3F) & 0x3 == 0x3


def test_metric_pair_count():
    taps = [(100, 0)] + [(0, 0)] * 20
    assert metric_flags(taps, 12, 0x8000) == 0b10_10_10_10_10
    assert metric_flags(taps, 13, 0x8000) == 0b10_10_10_10_10_10
    assert metric_flags(taps, 16, 0x8000) == 0b10_10_10_10_10_10_10


def test_bank_flip_at_epoch():
    chip = running_chip()
    chip.write_channel(2, channel_words(6, 1000, 0x0000_4400, TOP_RATE, 0, 0, epoch_count=5))
    chip.write(0x003, 1 << 2)

    assert chip.process_block(CONSTANT, 0) == []
    assert chip.process_block(CONSTANT, 64) == []
    records = chip.process_block(CONSTANT, 128)
    assert len(records) == 1
    record = records[0]
    assert record["channel"] == 2
    assert record["bank"] == 0
    assert record["fields"]["epoch"] == 5
    assert record["fields"]["blocks"] == 3
    assert record["fields"]["phase"] == (1000 << 22) | 0x11
    assert len(record["nibbles"]) == 228

    state = chip.channel_fields(2)
    assert state["bank"] == 1
    assert state["first_block"] == 1
    assert state["block_count"] == 0
    assert state["epoch_pending"] == 0
    assert state["chip_count"] == 1
    assert state["epoch_count"] == 6
    assert state["start_epoch"] == 6
    assert state["start_phase"] == code_phase(1, 0x4400)
    assert [tap for tap in record["taps"]] == [tuple(tap) for tap in chip.accumulators[2, 0].tolist()]

    # the next block replaces the new bank's accumulators
    chip.accumulators[2, 1] = 12345
    single = running_chip()
    single.write_channel(2, chip.state[2])
    single.write(0x003, 1 << 2)
    single.process_block(CONSTANT, 192)
    chip.process_block(CONSTANT, 192)
    assert (chip.accumulators[2, 1] == single.accumulators[2, 1]).all()
    assert chip.channel_fields(2)["first_block"] == 0
    assert chip.channel_fields(2)["block_count"] == 1


def test_record_holds_whole_integration():
    reference = running_chip()
    reference.write_channel(0, channel_words(6, 1000, 0, TOP_RATE, 0x1000_0000, 0x0123_4567, epoch_count=5))
    reference.write(0x003, 1)
    samples = [[((3 * n + block) % 16 - 8, (5 * n) % 16 - 8) for n in range(64)] for block in range(3)]
    sums = []
    for block in range(3):
        single = running_chip()
        single.write_channel(0, reference.state[0])
        single.write(0x003, 1)
        single.process_block(samples[block], 64 * block)
        sums.append(single.accumulators[0, decode_state(reference.state[0])["bank"]].copy())
        records = reference.process_block(samples[block], 64 * block)
    assert len(records) == 1
    assert records[0]["taps"] == [tuple(tap) for tap in sum(sums).tolist()]


def test_postponed_flip():
    chip = running_chip(auto_dump=False)
    chip.write_channel(0, channel_words(1, 1015, 0, TOP_RATE, 0, 0))
    chip.write(0x003, 1)

    first = chip.process_block(CONSTANT, 0)
    assert [record["fields"]["blocks"] for record in first] == [1]

    # the next epoch comes 128 blocks later, with the dump still busy
    produced = []
    for block in range(1, 129):
        produced += chip.process_block(CONSTANT, 64 * block)
    assert produced == []
    state = chip.channel_fields(0)
    assert state["epoch_pending"] == 1
    assert state["block_count"] == 128

    chip.process_block(CONSTANT, 64 * 129)
    chip.dump_done(0)
    late = chip.process_block(CONSTANT, 64 * 130)
    assert len(late) == 1
    assert late[0]["fields"]["blocks"] == 130
    assert late[0]["fields"]["epoch"] == 1
    assert late[0]["bank"] == 1
    assert chip.channel_fields(0)["bank"] == 0


def test_enable_starts_integration():
    chip = running_chip()
    words = channel_words(3, 200, 0x0400_0000, 0x0300_0000, 0, 0, epoch_count=9)
    words[3] = encode_state({
        "bank": 1, "first_block": 0, "epoch_pending": 1, "block_count": 77,
        "start_phase": 0x1234, "start_epoch": 0x4321,
    })[3]
    chip.write_channel(0, words)
    chip.accumulators[0, 1] = 5000
    chip.write(0x003, 1)
    chip.process_block(CONSTANT, 0)

    state = chip.channel_fields(0)
    assert state["bank"] == 1
    assert state["first_block"] == 0
    assert state["epoch_pending"] == 0
    assert state["block_count"] == 1
    assert state["start_phase"] == code_phase(200, 0x0400_0000)
    assert state["start_epoch"] == 9
    assert (np.abs(chip.accumulators[0, 1]) < 5000).all()


def test_disabled_channel_is_untouched():
    chip = running_chip()
    chip.write_channel(4, channel_words(3, 1022, 0, TOP_RATE, 0, 0))
    before = list(chip.state[4])
    assert chip.process_block(CONSTANT, 0) == []
    assert chip.state[4] == before


def test_datapath_reset_drops_records_and_restarts():
    chip = running_chip()
    chip.write_channel(0, channel_words(3, 1022, 0, TOP_RATE, 0, 0))
    chip.write(0x003, 1)
    chip.process_block(CONSTANT, 0)
    assert len(chip.pending_records()) == 1

    chip.write(0x001, 0x2)
    assert chip.pending_records() == []
    assert chip.process_block(CONSTANT, 64) == []
    words = chip.state[0][:3]
    chip.write(0x001, 0)

    chip.state[0][3] = encode_state({"bank": 1, "block_count": 50})[3]
    chip.process_block(CONSTANT, 128)
    state = chip.channel_fields(0)
    assert chip.state[0][:3] != words
    assert state["block_count"] == 1
    assert state["bank"] == 1


def test_first_block_written_by_software_restarts():
    chip = running_chip()
    chip.write_channel(0, channel_words(3, 10, 0, 0x0600_0000, 0, 0))
    chip.write(0x003, 1)
    chip.process_block(CONSTANT, 0)
    chip.process_block(CONSTANT, 64)
    assert chip.channel_fields(0)["block_count"] == 2
    chip.write(0x400 + 6, 0x2)
    chip.write(0x400 + 7, 0)
    chip.process_block(CONSTANT, 128)
    state = chip.channel_fields(0)
    assert state["block_count"] == 1
    assert (chip.accumulators[0, 0][8] == (448, -64)).all()


def test_record_survives_disable():
    chip = running_chip()
    chip.write_channel(0, channel_words(3, 1022, 0, TOP_RATE, 0, 0))
    chip.write(0x003, 1)
    chip.process_block(CONSTANT, 0)
    chip.write(0x003, 0)
    assert [record["channel"] for record in chip.records()] == [0]
