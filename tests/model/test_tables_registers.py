import pytest

from model import OFFSET_TABLE, Chip, cos_table, sin_table


def test_carrier_table_values():
    assert (cos_table[0], sin_table[0]) == (7, 1)
    assert (cos_table[1], sin_table[1]) == (7, 2)
    assert (cos_table[3], sin_table[3]) == (5, 4)
    assert (cos_table[7], sin_table[7]) == (1, 7)
    assert (cos_table[8], sin_table[8]) == (-1, 7)
    assert (cos_table[16], sin_table[16]) == (-7, -1)
    assert (cos_table[24], sin_table[24]) == (1, -7)
    assert (cos_table[31], sin_table[31]) == (7, -1)


def test_carrier_table_symmetry():
    for p in range(32):
        assert cos_table[p] == -cos_table[(p + 16) % 32]
        assert sin_table[p] == -sin_table[(p + 16) % 32]
        assert cos_table[p] == sin_table[(7 - p) % 32]


def test_offset_table():
    assert len(OFFSET_TABLE) == 16
    assert OFFSET_TABLE[0] == -64
    assert OFFSET_TABLE[8] == 0
    assert OFFSET_TABLE[15] == 48
    assert OFFSET_TABLE[3] == -24 and OFFSET_TABLE[13] == 24
    assert list(OFFSET_TABLE) == sorted(OFFSET_TABLE)


@pytest.mark.parametrize("num_taps", [12, 16, 20])
def test_reset_values(num_taps):
    chip = Chip(num_taps=num_taps)
    assert chip.read(0x000) == 0x4D43_0100 | num_taps
    assert chip.read(0x001) == 0x3
    assert chip.read(0x002) == 0xC
    assert chip.read(0x003) == 0
    for tap in range(num_taps):
        assert chip.read(0x020 + tap) == 0x8
    assert chip.read(0x020 + num_taps) == 0


def test_register_widths():
    chip = Chip()
    chip.write(0x000, 0xFFFF_FFFF)
    assert chip.read(0x000) == 0x4D43_0110
    chip.write(0x001, 0xFFFF_FFFC)
    assert chip.read(0x001) == 0
    assert chip.read(0x002) == 0
    chip.write(0x003, 0xFFFF_FFFF)
    assert chip.read(0x003) == 0xFFFF
    chip.write(0x005, 0xFFFF_FFFF)
    assert chip.read(0x005) == 0xFFFF
    chip.write(0x006, 0xFFFF_FFFF)
    assert chip.read(0x006) == 0x3
    chip.write(0x008, 0xFFFF_FFFF)
    assert chip.read(0x008) == 0x13FFF
    chip.write(0x00A, 0xFFFF_FFFF)
    assert chip.read(0x00A) == 0xFFFF
    chip.write(0x00B, 0xFFFF_FFFF)
    assert chip.read(0x00B) == 0
    chip.write(0x025, 0xFFFF_FFFF)
    assert chip.read(0x025) == 0xF
    chip.write(0x3FF, 0x1234)
    assert chip.read(0x3FF) == 0


def test_status_sticky_bits():
    chip = Chip()
    chip.write(0x001, 0)
    chip.set_overrun()
    chip.time_mark(None)
    chip.time_mark(None)
    assert chip.read(0x002) == 0x3
    chip.write(0x002, 0x1)
    assert chip.read(0x002) == 0x2
    chip.write(0x002, 0xFFFF_FFFF)
    assert chip.read(0x002) == 0


def test_channel_state_halves():
    chip = Chip()
    chip.write(0x400 + 8 * 5 + 2 * 3 + 1, 0xDEAD_BEEF)
    chip.write(0x400 + 8 * 5 + 2 * 3, 0x0123_4567)
    assert chip.state[5][3] == 0xDEAD_BEEF_0123_4567
    assert chip.read(0x400 + 8 * 5 + 7) == 0xDEAD_BEEF
    assert chip.read(0x400 + 8 * 5 + 6) == 0x0123_4567
    assert chip.read(0x400 + 8 * 4 + 7) == 0


def test_reset_keeps_state():
    chip = Chip(seed=3)
    words = [list(channel) for channel in chip.state]
    chip.write(0x001, 0)
    chip.write(0x003, 0xFF)
    chip.reset()
    assert chip.state == words
    assert chip.read(0x003) == 0
    assert chip.read(0x001) == 3
