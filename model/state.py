"""Fields of the four channel state words."""

from .ca_code import CODE_LENGTH, ca_state, chip_value

MASK32 = 0xFFFFFFFF

# word, low bit, width
STATE_FIELDS = {
    "carrier_phase": (0, 0, 32),
    "carrier_freq": (0, 32, 32),
    "code_frac": (1, 0, 32),
    "code_rate": (1, 32, 32),
    "g1": (2, 0, 10),
    "g2": (2, 10, 10),
    "window": (2, 20, 4),
    "chip_count": (2, 24, 10),
    "epoch_count": (2, 34, 16),
    "bank": (3, 0, 1),
    "first_block": (3, 1, 1),
    "epoch_pending": (3, 2, 1),
    "block_count": (3, 3, 12),
    "start_phase": (3, 15, 32),
    "start_epoch": (3, 47, 16),
}


def decode_state(words):
    return {
        name: (words[word] >> low) & ((1 << width) - 1)
        for name, (word, low, width) in STATE_FIELDS.items()
    }


def encode_state(fields):
    """Four state words from a field dictionary; missing fields and reserved bits are 0."""
    words = [0, 0, 0, 0]
    for name, (word, low, width) in STATE_FIELDS.items():
        words[word] |= (fields.get(name, 0) & ((1 << width) - 1)) << low
    return words


def code_phase(chip_count, code_frac):
    return ((chip_count & 0x3FF) << 22) | ((code_frac & MASK32) >> 10)


def channel_words(prn, chip_index, code_frac, code_rate, carrier_phase, carrier_freq, epoch_count=0):
    """State words of a channel set up at chip `chip_index` of the PRN, ready to be enabled."""
    chip_index %= CODE_LENGTH
    g1, g2 = ca_state(prn, chip_index + 2)
    window = 0
    for place in range(4):
        window_g1, window_g2 = ca_state(prn, chip_index - 1 + place)
        window |= chip_value(window_g1, window_g2) << place
    return encode_state({
        "carrier_phase": carrier_phase,
        "carrier_freq": carrier_freq,
        "code_frac": code_frac,
        "code_rate": code_rate,
        "g1": g1,
        "g2": g2,
        "window": window,
        "chip_count": chip_index,
        "epoch_count": epoch_count,
        "first_block": 1,
    })
