#!/usr/bin/env python3
"""The pad order of a routed corr_chip DEF, for the hand-off: each pad cell with its side, origin and port.

Sides run counterclockwise round the die: south from west to east, east from south to north, north from east to
west, west from north to south. A pad's port is the top-level port on the net of its pad pin; supply pads name
their supply net instead. The output is a CSV file with a comment line that names its generator.
"""

import argparse
import csv
import re
import sys

PAD_CELL = re.compile(r"^sg13g2_(IOPad\w+)$")


def read_def(path):
    units = None
    die = None
    pads = {}
    pad_nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                match = PAD_CELL.match(statement[2])
                if match and ("FIXED" in statement or "PLACED" in statement):
                    key = "FIXED" if "FIXED" in statement else "PLACED"
                    place = statement.index(key)
                    x, y = float(statement[place + 2]), float(statement[place + 3])
                    pads[statement[1]] = {"cell": statement[2], "x": x, "y": y, "orient": statement[place + 5]}
            elif section in ("NETS", "SPECIALNETS") and statement[0] == "-":
                net = statement[1]
                text = " ".join(statement)
                ports = re.findall(r"\( PIN (\S+) \)", text)
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    if pin in ("pad", "PAD"):
                        pad_nets[inst] = ports[0] if ports else net
            statement = []
    if units is None or die is None:
        raise SystemExit(f"FAIL: {path} has no UNITS or DIEAREA")
    return units, die, pads, pad_nets


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", help="the same as a reStructuredText table, for the hand-off notes")
    parser.add_argument("--same-order-as", dest="reference",
                        help="a committed table of this script whose pads, edges and order the layout must keep; "
                             "the positions may differ")
    args = parser.parse_args()

    units, die, pads, pad_nets = read_def(args.layout)
    if not pads:
        print(f"FAIL: {args.layout} holds no pad cell")
        return 1
    rows = []
    for name, pad in pads.items():
        side = side_of(pad["x"], pad["y"], die)
        supply_pad = pad["cell"].startswith(("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOV"))
        if supply_pad:
            kind = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
                    "sg13g2_IOPadIOVss": "IOVSS"}.get(pad["cell"], pad["cell"])
            port = kind
        else:
            port = pad_nets.get(name)
            if port is None:
                print(f"FAIL: pad {name} has no net on its pad pin")
                return 1
        rows.append((side, pad["x"] / units, pad["y"] / units, name, pad["cell"], port))

    order = {"south": 0, "east": 1, "north": 2, "west": 3}
    along = {"south": lambda row: row[1], "east": lambda row: row[2], "north": lambda row: -row[1],
             "west": lambda row: -row[2]}
    rows.sort(key=lambda row: (order[row[0]], along[row[0]](row)))
    with open(args.out, "w", newline="") as stream:
        stream.write(f"# pad order of {args.layout}, written by scripts/pad_order.py\n")
        writer = csv.writer(stream)
        writer.writerow(["number", "side", "origin_x_um", "origin_y_um", "instance", "cell", "port"])
        for number, row in enumerate(rows, start=1):
            writer.writerow([number, row[0], f"{row[1]:.1f}", f"{row[2]:.1f}", row[3], row[4], row[5]])
    if args.rst:
        # counter-clockwise from the south-west corner, each edge measured from its own first corner
        width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
        start = {"south": lambda row: row[1], "east": lambda row: row[2], "north": lambda row: width - row[1],
                 "west": lambda row: height - row[2]}
        with open(args.rst, "w") as stream:
            stream.write(".. Generated by scripts/pad_order.py from the routed DEF (make pad-order); do not edit.\n\n")
            stream.write(".. list-table:: Pad order, counter-clockwise from the south-west corner\n")
            stream.write("   :header-rows: 1\n\n")
            stream.write("   * - number\n     - edge\n     - position (um)\n     - pad cell\n"
                         "     - signal or supply\n")
            for number, row in enumerate(rows, start=1):
                stream.write(f"   * - {number}\n     - {row[0]}\n     - {start[row[0]](row):.1f}\n"
                             f"     - ``{row[4]}``\n     - ``{row[5]}``\n")
    counts = {side: sum(1 for row in rows if row[0] == side) for side in order}
    print(f"{len(rows)} pads: " + ", ".join(f"{side} {count}" for side, count in counts.items()))
    if args.reference:
        return compare_order(rows, args.reference)
    return 0


def read_table(path):
    """The (number, edge, pad cell, signal) rows of a reStructuredText table that this script wrote."""
    rows, fields = [], []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^   (\*| ) - (.*)$", line.rstrip("\n"))
            if not match:
                continue
            if match.group(1) == "*":
                fields = []
                rows.append(fields)
            fields.append(match.group(2).strip("`"))
    header, body = rows[0] if rows else [], rows[1:]
    if header != ["number", "edge", "position (um)", "pad cell", "signal or supply"] or \
            any(len(row) != 5 for row in body):
        raise SystemExit(f"FAIL: {path} is not a pad order table of scripts/pad_order.py")
    return [(int(row[0]), row[1], row[3], row[4]) for row in body]


def compare_order(rows, reference):
    expected = read_table(reference)
    found = [(number, row[0], row[4], row[5]) for number, row in enumerate(rows, start=1)]
    differences = [(want, got) for want, got in zip(expected, found) if want != got]
    if len(expected) != len(found):
        print(f"FAIL: {len(found)} pads, and {reference} has {len(expected)}")
        return 1
    for want, got in differences[:5]:
        print(f"FAIL: pad {want[0]} is {' '.join(map(str, got[1:]))}, and {reference} has {' '.join(map(str, want[1:]))}")
    if differences:
        print(f"FAIL: {len(differences)} of {len(expected)} pads differ from {reference} in edge, cell or order")
        return 1
    print(f"PASS: the {len(found)} pads keep the edges, cells and order of {reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
