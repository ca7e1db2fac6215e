#!/usr/bin/env python3
"""Moves a supply net's TopMetal2 ring sides toward the core in a routed DEF, in metal alone.

The core ring is two 10 um rings 4 um apart, and its south and north sides are TopMetal2. The kit asks 5 um of
space beside a TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR), so the inner ring's two
TopMetal2 sides move toward the core by --move um. With them move, by the same step:
  - the net's TopVia2 arrays centred on those sides (ring corners, stripes and pad straps), which keep their cuts;
  - the net's port shapes that are those sides;
  - the end of each of the net's TopMetal1 pad straps that stops at a side's far edge, which grows to the new edge.
Nothing else changes. The script stops if a count differs from what the ring should hold.
"""

import argparse
import re
import sys

RING = re.compile(r"^(\s*(?:\+ ROUTED|NEW) TopMetal2 (\d+) \+ SHAPE RING \( (\d+) (\d+) \) \( (\d+) (\d+) \))(.*)$")
VIA = re.compile(r"^(\s*(?:\+ ROUTED|NEW) TopMetal1 0 \+ SHAPE \w+ \( )(\d+) (\d+)( \) (\S+))(.*)$")
STRAP = re.compile(r"^(\s*(?:\+ ROUTED|NEW) TopMetal1 (\d+) \+ SHAPE STRIPE \( )(\d+) (\d+) \) \( (\d+) (\d+)( \).*)$")
PORT_BOX = re.compile(r"^(\s*\+ LAYER TopMetal2 \( )(-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+)( \).*)$")
FIXED = re.compile(r"^\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b")


def fail(text):
    sys.exit(f"ring_space: {text}")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def net_block(lines, start, end, net):
    """The line range of one entry, from its '- NAME' line to the line that ends with ';'."""
    first = next((i for i in range(start, end) if re.match(rf"^\s*- {re.escape(net)}\b", lines[i])), None)
    if first is None:
        fail(f"no entry for {net}")
    last = next((i for i in range(first, end) if lines[i].rstrip().endswith(";")), None)
    if last is None:
        fail(f"the entry of {net} has no end")
    return first, last + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--net", default="VSS", help="the net of the inner ring")
    parser.add_argument("--move", type=float, default=1.0, help="um toward the core")
    parser.add_argument("--via", default="via6_7_", help="name prefix of the ring's TopVia2 arrays")
    arguments = parser.parse_args()

    lines = open(arguments.def_in).read().split("\n")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(lines[:200]), re.M)
    if not units:
        fail("no UNITS line")
    step = round(arguments.move * int(units.group(1)))

    # the net's TopMetal2 ring sides: two horizontal centre lines of one width
    start, end = section(lines, "SPECIALNETS")
    first, last = net_block(lines, start, end, arguments.net)
    sides = {}
    for i in range(first, last):
        found = RING.match(lines[i])
        if found:
            width, x0, y0, x1, y1 = map(int, found.group(2, 3, 4, 5, 6))
            if y0 != y1:
                fail(f"a TopMetal2 ring side of {arguments.net} is not horizontal: {lines[i].strip()}")
            sides[i] = (width, x0, x1, y0)
    if len(sides) != 2:
        fail(f"{arguments.net} has {len(sides)} TopMetal2 ring sides, not 2")
    (south_line, south), (north_line, north) = sorted(sides.items(), key=lambda item: item[1][3])
    width = south[0]
    if north[0] != width or (south[1], south[2]) != (north[1], north[2]):
        fail("the two ring sides differ in width or extent")
    moved_y = {south[3]: south[3] + step, north[3]: north[3] - step}
    far_edge = {south[3] + width // 2: south[3] + width // 2 + step, north[3] - width // 2: north[3] - width // 2 - step}

    for line, (_, x0, x1, y) in ((south_line, south), (north_line, north)):
        found = RING.match(lines[line])
        lines[line] = (f"{found.group(1).split('+ SHAPE')[0]}+ SHAPE RING ( {x0} {moved_y[y]} ) ( {x1} {moved_y[y]} )"
                       f"{found.group(7)}")

    vias = straps = 0
    for i in range(first, last):
        found = VIA.match(lines[i])
        if found and found.group(5).startswith(arguments.via) and int(found.group(3)) in moved_y:
            lines[i] = f"{found.group(1)}{found.group(2)} {moved_y[int(found.group(3))]}{found.group(4)}{found.group(6)}"
            vias += 1
            continue
        found = STRAP.match(lines[i])
        if found:
            x0, y0, x1, y1 = map(int, found.group(3, 4, 5, 6))
            if x0 == x1 and (y1 in far_edge or y0 in far_edge):
                y0, y1 = far_edge.get(y0, y0), far_edge.get(y1, y1)
                lines[i] = f"{found.group(1)}{x0} {y0} ) ( {x1} {y1}{found.group(7)}"
                straps += 1
    if vias == 0:
        fail(f"no {arguments.via}* array of {arguments.net} on the ring sides")

    # the port shapes that are the two sides, relative to the port's place
    start, end = section(lines, "PINS")
    first, last = net_block(lines, start, end, arguments.net)
    ports = 0
    pending = []
    for i in range(first, last):
        found = PORT_BOX.match(lines[i])
        if found:
            pending.append((i, found))
            continue
        placed = FIXED.match(lines[i])
        if placed:
            px, py = map(int, placed.groups())
            for j, box in pending:
                x0, y0, x1, y1 = map(int, box.group(2, 3, 4, 5))
                for y, new in moved_y.items():
                    if (px + x0, px + x1) == (south[1], south[2]) and (py + y0, py + y1) == (y - width // 2, y + width // 2):
                        shift = new - y
                        lines[j] = f"{box.group(1)}{x0} {y0 + shift} ) ( {x1} {y1 + shift}{box.group(6)}"
                        ports += 1
            pending = []
    if ports != 2:
        fail(f"{ports} port shapes of {arguments.net} match the ring sides, not 2")

    open(arguments.out, "w").write("\n".join(lines))
    print(f"ring_space: {arguments.net} TopMetal2 ring sides moved {arguments.move} um toward the core "
          f"(y {south[3]} -> {moved_y[south[3]]}, {north[3]} -> {moved_y[north[3]]}); {vias} TopVia2 arrays moved, "
          f"{straps} pad straps lengthened, {ports} port shapes moved")


if __name__ == "__main__":
    main()
