import pytest

from model import ca_code, ca_state, channel_words, decode_state, g2_initial_state
from model.ca_code import step_g1, step_g2

# first ten chips, octal
FIRST_CHIPS = {1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133}

# G2 phase-selector taps
SELECTOR_TAPS = {1: (2, 6), 5: (1, 9), 10: (2, 3), 19: (3, 6), 32: (4, 9)}


def first_ten(chips):
    value = 0
    for chip in chips[:10]:
        value = (value << 1) | chip
    return value


@pytest.mark.parametrize("prn", sorted(FIRST_CHIPS))
def test_first_chips(prn):
    assert first_ten(ca_code(prn)) == FIRST_CHIPS[prn]


@pytest.mark.parametrize("prn", [1, 7, 24, 37])
def test_code_is_balanced(prn):
    chips = ca_code(prn)
    assert len(chips) == 1023
    assert sum(chips) == 512


@pytest.mark.parametrize("prn", sorted(SELECTOR_TAPS))
def test_matches_phase_selector(prn):
    first, second = SELECTOR_TAPS[prn]
    g1 = g2 = 0x3FF
    chips = []
    for _ in range(1023):
        selected = ((g2 >> (first - 1)) ^ (g2 >> (second - 1))) & 1
        chips.append(((g1 >> 9) ^ selected) & 1)
        g1 = step_g1(g1)
        g2 = step_g2(g2)
    assert chips == ca_code(prn)


def test_generator_periods():
    g1 = g2 = 0x3FF
    for _ in range(1023):
        g1 = step_g1(g1)
        g2 = step_g2(g2)
    assert g1 == 0x3FF and g2 == 0x3FF


def test_initial_state_gives_the_code():
    g1, g2 = 0x3FF, g2_initial_state(3)
    assert ca_state(3, 0) == (g1, g2)
    chips = []
    for _ in range(20):
        chips.append(((g1 ^ g2) >> 9) & 1)
        g1, g2 = step_g1(g1), step_g2(g2)
    assert chips == ca_code(3)[:20]


@pytest.mark.parametrize("chip", [0, 1, 500, 1020, 1021, 1022])
def test_channel_words_position(chip):
    code = ca_code(2)
    words = channel_words(2, chip, 0x1234_5678, 0x0600_0000, 0x9ABC_DEF0, 0x0100_0000, epoch_count=7)
    state = decode_state(words)
    assert state["chip_count"] == chip
    assert state["epoch_count"] == 7
    assert state["code_frac"] == 0x1234_5678
    assert state["code_rate"] == 0x0600_0000
    assert state["carrier_phase"] == 0x9ABC_DEF0
    assert state["carrier_freq"] == 0x0100_0000
    for place in range(4):
        assert (state["window"] >> place) & 1 == code[(chip - 1 + place) % 1023]
    assert ((state["g1"] ^ state["g2"]) >> 9) & 1 == code[(chip + 2) % 1023]
    next_chip = ((step_g1(state["g1"]) ^ step_g2(state["g2"])) >> 9) & 1
    assert next_chip == code[(chip + 3) % 1023]


def test_channel_words_word3():
    words = channel_words(1, 0, 0, 0, 0, 0)
    assert words[3] == 0x2
    assert words[2] >> 50 == 0
