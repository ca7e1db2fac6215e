"""Channel datapath vectors from the reference model, written to model_vectors.hex."""

import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.corr_model import Chip, REGISTER, block_words, channel_words, decode_state, encode_state  # noqa: E402

MAGIC = 0x46524F4E54564543
NUM_TAPS = int(re.search(r"NUM_TAPS = (\d+);", (ROOT / "rtl" / "corr_pkg.sv").read_text()).group(1))
GROUPS = 5
BLOCKS = 5
SEED = 20467
OUTPUT = pathlib.Path(__file__).with_name("model_vectors.hex")


def random_rate(rng):
    kind = rng.randrange(10)
    if kind < 4:
        return rng.randrange(0x22000000)
    if kind < 6:
        return 0x1F000000 + rng.randrange(0x02000000)
    if kind < 8:
        return rng.randrange(0x00800000)
    return rng.getrandbits(32)


def random_state(rng, channel):
    """Half the channels from a real PRN set-up, the others with any generator contents."""
    if channel % 2 == 0:
        words = channel_words(rng.randrange(1, 33), rng.randrange(1023), rng.getrandbits(32), random_rate(rng),
                              rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16))
        fields = decode_state(words)
    else:
        fields = {
            "carrier_phase": rng.getrandbits(32),
            "carrier_freq": rng.getrandbits(32),
            "code_frac": rng.getrandbits(32),
            "code_rate": random_rate(rng),
            "g1": rng.getrandbits(10),
            "g2": rng.getrandbits(10),
            "window": rng.getrandbits(4),
            "chip_count": rng.choice([rng.randrange(1015, 1023), rng.randrange(1023)]),
            "epoch_count": rng.choice([0xFFFF, rng.getrandbits(16)]),
        }
    fields["bank"] = rng.getrandbits(1)
    fields["first_block"] = 1
    return fields


def main():
    rng = random.Random(SEED)
    lines = [MAGIC, (GROUPS << 16) | NUM_TAPS]

    for _ in range(GROUPS):
        chip = Chip(num_taps=NUM_TAPS)
        chip.write(REGISTER["CONTROL"], 0)
        aid_center = rng.getrandbits(32)
        aid_gain = rng.choice([0, rng.getrandbits(16)])
        strobe_mode = rng.getrandbits(2)
        pulses = []
        for _ in range(3):
            start = rng.randrange(-48, 33) & 0xFF
            width = rng.choice([0, rng.getrandbits(6)])
            pulses.append(start | (width << 8) | (rng.getrandbits(1) << 16))
        offsets = [rng.getrandbits(4) for _ in range(NUM_TAPS)]

        chip.write(REGISTER["AID_CENTER"], aid_center)
        chip.write(REGISTER["AID_GAIN"], aid_gain)
        chip.write(REGISTER["STROBE_MODE"], strobe_mode)
        for index, pulse in enumerate(pulses):
            chip.write(REGISTER["STROBE_PULSE0"] + index, pulse)
        for tap, index in enumerate(offsets):
            chip.write(REGISTER["TAP_OFFSET"] + tap, index)

        # group: registers, then the slot count
        lines.append(aid_center | (aid_gain << 32) | (strobe_mode << 48))
        lines.append(sum(pulse << (21 * index) for index, pulse in enumerate(pulses)))
        lines.append(sum(index << (4 * tap) for tap, index in enumerate(offsets[:16])))
        lines.append(sum(index << (4 * tap) for tap, index in enumerate(offsets[16:])))
        lines.append(BLOCKS * 16)

        for block in range(BLOCKS):
            samples = [(rng.randrange(-8, 8), rng.randrange(-8, 8)) for _ in range(64)]
            words = block_words(samples)
            enable = rng.getrandbits(16) | 0x8001
            before = {}
            for channel in range(16):
                before[channel] = random_state(rng, channel)
                chip.write_channel(channel, encode_state(before[channel]))
            chip.write(REGISTER["CHANNEL_ENABLE"], enable)
            chip.process_block(samples, 64 * block)
            list(chip.records())
            chip.write(REGISTER["CHANNEL_ENABLE"], 0)

            for channel in range(16):
                state = before[channel]
                active = (enable >> channel) & 1
                after = decode_state(chip.state[channel])
                state_words = encode_state(state)
                # slot: state in, sample words, state after, tap sums four to a line
                lines.append(state_words[0])
                lines.append(state_words[1])
                lines.append(state_words[2])
                lines.append(channel | (state["bank"] << 4) | (1 << 5) | (active << 6))
                lines.extend(words)

                epoch_seen = int(active and after["epoch_count"] != state["epoch_count"])
                after_words = encode_state(after)
                lines.append(after["carrier_phase"] | (after["code_frac"] << 32))
                lines.append((after_words[2] & ((1 << 50) - 1)) | (epoch_seen << 63))
                # A first block replaces the accumulators, so they hold this block's tap sums.
                sums = []
                for tap in range(NUM_TAPS + 1):
                    tap_i, tap_q = chip.accumulators[channel, state["bank"], tap]
                    sums += [int(tap_i) if active else 0, int(tap_q) if active else 0]
                for first in range(0, len(sums), 4):
                    lines.append(sum((value & 0x7FFF) << (16 * place)
                                     for place, value in enumerate(sums[first:first + 4])))

    OUTPUT.write_text("".join(f"{line:016x}\n" for line in lines))


if __name__ == "__main__":
    main()
