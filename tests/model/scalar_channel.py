"""One channel, one block, sample by sample, written straight from the interface's arithmetic."""

import math

OFFSETS = (-64, -48, -32, -24, -16, -12, -8, -4, 0, 4, 8, 12, 16, 24, 32, 48)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def table(function, p):
    return math.floor(7 * function(2 * math.pi * (p + 0.5) / 32) + 0.5)


def chip_sign(bit):
    return -1 if bit else 1


def run_block(words, samples, registers):
    """Return (new words, list of (I, Q) per tap, epoch seen) for one block, ignoring bank handling."""
    carrier_phase = field(words[0], 0, 32)
    carrier_freq = field(words[0], 32, 32)
    frac = field(words[1], 0, 32)
    code_rate = field(words[1], 32, 32)
    g1 = field(words[2], 0, 10)
    g2 = field(words[2], 10, 10)
    window = [field(words[2], 20 + place, 1) for place in range(4)]
    chip_count = field(words[2], 24, 10)
    epoch_count = field(words[2], 34, 16)

    offsets = [OFFSETS[index] for index in registers["tap_offset"]]
    taps = len(offsets) + 1
    sum_i = [0] * taps
    sum_q = [0] * taps

    doppler = sign_extend(carrier_freq - registers["aid_center"], 32)
    rate = code_rate + ((doppler * registers["aid_gain"]) >> 24)
    rate = min(max(rate, 0), 1 << 29)

    epoch_seen = False
    for j in range(8):
        for k in range(8):
            n = 8 * j + k
            sample_i, sample_q = samples[n]
            phase = (carrier_phase + n * carrier_freq) % 2**32
            p = phase >> 27
            cosine = table(math.cos, p)
            sine = table(math.sin, p)
            wiped_i = sample_i * cosine + sample_q * sine
            wiped_q = sample_q * cosine - sample_i * sine

            position = (frac + k * rate) >> 26
            assert 0 <= position <= 127
            for t, offset in enumerate(offsets):
                places = (position + offset) // 64
                value = chip_sign(window[places + 1])
                sum_i[t] += value * wiped_i
                sum_q[t] += value * wiped_q

            strobe = 0
            mode = registers["strobe_mode"]
            if mode in (1, 2):
                edge = 64 * ((position + 32) // 64)
                d = position - edge
                before = window[edge // 64 - 1 + 1]
                after = window[edge // 64 + 1]
                for pulse in registers["strobe_pulse"]:
                    start = sign_extend(pulse, 8)
                    width = (pulse >> 8) & 0x3F
                    if width > 0 and start <= d < start + width:
                        strobe = (-1 if pulse >> 16 & 1 else 1) * chip_sign(after)
                        break
                if mode == 2 and before == after:
                    strobe = 0
            sum_i[-1] += strobe * wiped_i
            sum_q[-1] += strobe * wiped_q

        frac += 8 * rate
        if frac >= 2**32:
            frac -= 2**32
            g1_feedback = ((g1 >> 2) ^ (g1 >> 9)) & 1
            g2_feedback = ((g2 >> 1) ^ (g2 >> 2) ^ (g2 >> 5) ^ (g2 >> 7) ^ (g2 >> 8) ^ (g2 >> 9)) & 1
            g1 = ((g1 << 1) | g1_feedback) & 0x3FF
            g2 = ((g2 << 1) | g2_feedback) & 0x3FF
            window = window[1:] + [((g1 ^ g2) >> 9) & 1]
            if chip_count == 1022:
                chip_count = 0
                epoch_count = (epoch_count + 1) % 2**16
                epoch_seen = True
            else:
                chip_count = (chip_count + 1) % 1024

    carrier_phase = (carrier_phase + 64 * carrier_freq) % 2**32
    new_words = list(words)
    new_words[0] = carrier_phase | (carrier_freq << 32)
    new_words[1] = frac | (code_rate << 32)
    window_bits = sum(bit << place for place, bit in enumerate(window))
    new_words[2] = g1 | (g2 << 10) | (window_bits << 20) | (chip_count << 24) | (epoch_count << 34)
    return new_words, list(zip(sum_i, sum_q)), epoch_seen
