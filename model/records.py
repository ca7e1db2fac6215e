"""Result records as nibble lists and as dictionaries."""

EPOCH = 0x1
TIME_MARK = 0x2
STATUS = 0x3

TYPE_NAMES = {EPOCH: "epoch", TIME_MARK: "time_mark", STATUS: "status"}
TYPE_CODES = {name: code for code, name in TYPE_NAMES.items()}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_nibbles(value, bits):
    value &= (1 << bits) - 1
    return [(value >> shift) & 0xF for shift in range(bits - 4, -1, -4)]


class NibbleReader:
    def __init__(self, nibbles):
        self.nibbles = list(nibbles)
        self.position = 0

    def take(self, bits):
        count = bits // 4
        if self.position + count > len(self.nibbles):
            raise ValueError("record too short")
        value = 0
        for nibble in self.nibbles[self.position:self.position + count]:
            value = (value << 4) | (nibble & 0xF)
        self.position += count
        return value


def mask_channels(mask):
    return [channel for channel in range(16) if (mask >> channel) & 1]


def pack_record(record):
    kind = record["type"]
    fields = record["fields"]
    nibbles = []

    if kind == "epoch":
        taps = record["taps"]
        header = (EPOCH << 12) | ((record["channel"] & 0xF) << 8) | (len(taps) & 0xFF)
        nibbles += to_nibbles(header, 16)
        nibbles += to_nibbles(fields["epoch"], 16)
        nibbles += to_nibbles(fields["blocks"], 16)
        nibbles += to_nibbles(fields["phase"], 32)
        nibbles += to_nibbles(fields["flags"], 16)
        for tap_i, tap_q in taps:
            nibbles += to_nibbles(tap_i, 24)
            nibbles += to_nibbles(tap_q, 24)

    elif kind == "time_mark":
        channels = record["channels"]
        if sorted(channels) != mask_channels(fields["mask"]):
            raise ValueError("time-mark channels do not match the mask")
        nibbles += to_nibbles((TIME_MARK << 12) | (fields["mark"] & 0xFF), 16)
        nibbles += to_nibbles(fields["cycle"], 32)
        nibbles += to_nibbles(fields["sample"], 32)
        nibbles += to_nibbles(fields["reference"], 32)
        nibbles += to_nibbles(fields["mask"], 16)
        for channel in mask_channels(fields["mask"]):
            entry = channels[channel]
            nibbles += to_nibbles(entry["carrier_phase"], 32)
            nibbles += to_nibbles(entry["code_phase"], 32)
            nibbles += to_nibbles(entry["epoch_count"], 16)

    elif kind == "status":
        nibbles += to_nibbles(STATUS << 12, 16)
        nibbles += to_nibbles(fields["status"], 32)
        nibbles += to_nibbles(fields["sample"], 32)
        nibbles += to_nibbles(fields["block"], 32)

    else:
        raise ValueError(f"unknown record type {kind!r}")
    return nibbles


def unpack_record(nibbles):
    reader = NibbleReader(nibbles)
    header = reader.take(16)
    code = header >> 12
    if code not in TYPE_NAMES:
        raise ValueError(f"unknown record header {header:#06x}")

    if code == EPOCH:
        tap_count = header & 0xFF
        fields = {
            "epoch": reader.take(16),
            "blocks": reader.take(16),
            "phase": reader.take(32),
            "flags": reader.take(16),
        }
        taps = [(signed(reader.take(24), 24), signed(reader.take(24), 24)) for _ in range(tap_count)]
        record = {"type": "epoch", "channel": (header >> 8) & 0xF, "fields": fields, "taps": taps}

    elif code == TIME_MARK:
        fields = {
            "mark": header & 0xFF,
            "cycle": reader.take(32),
            "sample": reader.take(32),
            "reference": reader.take(32),
            "mask": reader.take(16),
        }
        channels = {}
        for channel in mask_channels(fields["mask"]):
            channels[channel] = {
                "carrier_phase": reader.take(32),
                "code_phase": reader.take(32),
                "epoch_count": reader.take(16),
            }
        record = {"type": "time_mark", "channel": None, "fields": fields, "channels": channels}

    else:
        fields = {"status": reader.take(32), "sample": reader.take(32), "block": reader.take(32)}
        record = {"type": "status", "channel": None, "fields": fields}

    if reader.position != len(reader.nibbles):
        raise ValueError("record longer than its header says")
    return record
