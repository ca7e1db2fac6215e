import pytest

from model import Chip, block_samples, block_words, channel_words, code_phase, pack_record, unpack_record

CONSTANT = [(1, 0)] * 64


def epoch_record(tap_count):
    taps = [(tap * 1000 - 7000, -tap) for tap in range(tap_count)]
    fields = {"epoch": 0xBEEF, "blocks": 704, "phase": 0x8765_4321, "flags": 0x2AAB}
    return {"type": "epoch", "channel": 0xA, "fields": fields, "taps": taps}


def test_epoch_record_layout():
    nibbles = pack_record(epoch_record(17))
    assert len(nibbles) == 228
    assert nibbles[:4] == [0x1, 0xA, 0x1, 0x1]
    assert nibbles[4:8] == [0xB, 0xE, 0xE, 0xF]
    assert nibbles[8:12] == [0x0, 0x2, 0xC, 0x0]
    assert nibbles[12:20] == [0x8, 0x7, 0x6, 0x5, 0x4, 0x3, 0x2, 0x1]
    assert nibbles[20:24] == [0x2, 0xA, 0xA, 0xB]
    # tap 0: I = -7000 = 0xFFE4A8, Q = 0
    assert nibbles[24:36] == [0xF, 0xF, 0xE, 0x4, 0xA, 0x8, 0, 0, 0, 0, 0, 0]
    # tap 1: Q = -1
    assert nibbles[42:48] == [0xF] * 6


@pytest.mark.parametrize("tap_count, length", [(13, 180), (17, 228), (21, 276)])
def test_epoch_record_round_trip(tap_count, length):
    record = epoch_record(tap_count)
    nibbles = pack_record(record)
    assert len(nibbles) == length
    assert unpack_record(nibbles) == record


def test_time_mark_record():
    record = {
        "type": "time_mark",
        "channel": None,
        "fields": {"mark": 0x05, "cycle": 0x0102_0304, "sample": 0x0A0B_0C0D, "reference": 0x1000, "mask": 0x8001},
        "channels": {
            0: {"carrier_phase": 0x1111_2222, "code_phase": 0x3333_4444, "epoch_count": 0x5555},
            15: {"carrier_phase": 0x6666_7777, "code_phase": 0x8888_9999, "epoch_count": 0xAAAA},
        },
    }
    nibbles = pack_record(record)
    assert len(nibbles) == 32 + 2 * 20
    assert nibbles[:4] == [0x2, 0x0, 0x0, 0x5]
    assert nibbles[28:32] == [0x8, 0x0, 0x0, 0x1]
    assert nibbles[32:52] == [1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5]
    assert unpack_record(nibbles) == record


def test_status_record():
    record = {"type": "status", "channel": None,
              "fields": {"status": 0x3, "sample": 0x0000_1234, "block": 0x0000_1200}}
    nibbles = pack_record(record)
    assert nibbles == [3, 0, 0, 0] + [0] * 7 + [3] + [0, 0, 0, 0, 1, 2, 3, 4] + [0, 0, 0, 0, 1, 2, 0, 0]
    assert unpack_record(nibbles) == record


def test_unpack_rejects_bad_lengths():
    nibbles = pack_record(epoch_record(17))
    with pytest.raises(ValueError):
        unpack_record(nibbles[:-1])
    with pytest.raises(ValueError):
        unpack_record(nibbles + [0])
    with pytest.raises(ValueError):
        unpack_record([0x4, 0, 0, 0])


def test_block_words():
    samples = [(1, -1), (-8, 7)] + [(0, 0)] * 6 + [(n % 16 - 8, 7 - n % 16) for n in range(56)]
    words = block_words(samples)
    assert len(words) == 8
    assert words[0] == 0x78F1
    # word 1 starts with sample 8: I = -8, Q = 7
    assert words[1] & 0xFF == 0x78
    assert words[1] >> 56 == 0x0F
    assert block_samples(words) == samples


def mark_chip():
    chip = Chip()
    chip.write(0x001, 0)
    chip.write_channel(1, channel_words(1, 1022, 0x1000_0000, 1 << 29, 0x4000_0000, 0x0200_0000, epoch_count=3))
    chip.write_channel(6, channel_words(2, 10, 0, 0x0600_0000, 0, 0x0100_0000))
    chip.write(0x003, (1 << 1) | (1 << 6))
    return chip


def test_time_mark_after_block():
    chip = mark_chip()
    chip.process_block(CONSTANT, 0x1000)
    record = chip.time_mark(0x1000, cycle=0xABC, sample=0x1002)
    fields = record["fields"]
    assert fields == {"mark": 0, "cycle": 0xABC, "sample": 0x1002, "reference": 0x1040, "mask": 0x0042}
    channel = record["channels"][1]
    assert channel["carrier_phase"] == 0x4000_0000 + 64 * 0x0200_0000
    assert channel["code_phase"] == code_phase(7, 0x1000_0000)
    assert channel["epoch_count"] == 4
    assert record["channels"][6]["code_phase"] == code_phase(11, 0x8000_0000)
    assert len(record["nibbles"]) == 32 + 2 * 20


def test_time_mark_armed_before_block():
    early = mark_chip()
    assert early.time_mark(0x1000, cycle=1, sample=2) is None
    produced = early.process_block(CONSTANT, 0x1000)
    late = mark_chip()
    late.process_block(CONSTANT, 0x1000)
    expected = late.time_mark(0x1000, cycle=1, sample=2)
    marks = [record for record in produced if record["type"] == "time_mark"]
    assert marks == [expected]


def test_time_mark_numbers_and_drops():
    chip = mark_chip()
    chip.time_mark(None)
    chip.time_mark(None)
    assert chip.read(0x002) & 0x2
    chip.process_block(CONSTANT, 0)
    chip.time_mark(None)
    chip.process_block(CONSTANT, 64)
    marks = [record["fields"]["mark"] for record in chip.records() if record["type"] == "time_mark"]
    assert marks == [0, 1]


def test_time_mark_leaves_out_disabled_channel():
    chip = mark_chip()
    chip.time_mark(None)
    chip.write(0x003, 1 << 6)
    chip.write(0x003, (1 << 6) | (1 << 9))
    (record,) = [r for r in chip.process_block(CONSTANT, 0) if r["type"] == "time_mark"]
    assert record["fields"]["mask"] == 1 << 6


def test_time_mark_ignored_in_datapath_reset():
    chip = mark_chip()
    chip.write(0x001, 0x2)
    assert chip.time_mark(None) is None
    chip.write(0x001, 0)
    chip.process_block(CONSTANT, 0)
    assert [record["type"] for record in chip.pending_records()] == ["epoch"]


def test_status_request_once():
    chip = mark_chip()
    chip.process_block(CONSTANT, 0x1240)
    chip.set_overrun()
    chip.sample_count = 0x1290
    chip.write(0x00B, 1)
    chip.write(0x00B, 1)
    records = [record for record in chip.records() if record["type"] == "status"]
    assert len(records) == 1
    assert records[0]["fields"] == {"status": 0x1, "sample": 0x1290, "block": 0x1240}
    assert list(chip.records()) == []
