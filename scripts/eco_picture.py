#!/usr/bin/env python3
"""Picture of a placed or routed DEF with a list of cells marked: macros dark, cells grey, the marked cells red and a
second list, where one is given, blue."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def components(def_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    for found in re.finditer(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", section, re.M):
        name, master, x, y, orient = found.groups()
        placed.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, placed


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(die, placed, sizes, marked, area, width, path, also=frozenset()):
    x0, y0, x1, y1 = area
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale)
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    boxes = []
    for name, master, x, y, orient in placed:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        colour = (40, 40, 40) if master.startswith("RM_") or "IOPad" in master or "bondpad" in master else (185, 185, 185)
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        boxes.append((2 if name in also else 1 if name in marked else 0, colour, x, y, w, h))
    boxes.sort(key=lambda box: box[0])
    for is_marked, colour, x, y, w, h in boxes:
        if is_marked:
            colour = (220, 20, 20) if is_marked == 1 else (20, 60, 230)
            grow = 1.5 / scale
            x, y, w, h = x - grow, y - grow, w + 2 * grow, h + 2 * grow
        left = int((x - x0) * scale)
        right = max(left + 1, int((x + w - x0) * scale))
        top = int((y1 - y - h) * scale)
        bottom = max(top + 1, int((y1 - y) * scale))
        left, right = max(left, 0), min(right, width)
        top, bottom = max(top, 0), min(bottom, height)
        if left < right and top < bottom:
            image[top:bottom, left:right] = colour
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--marked", required=True, help="file with one cell name a line")
    parser.add_argument("--png", required=True)
    parser.add_argument("--also", help="file of more cells to mark, in blue")
    parser.add_argument("--zoom-png", help="a second picture around the marked cells, or the blue ones where given")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()
    sizes = macro_sizes(arguments.lef)
    die, placed = components(arguments.def_path)
    def read_marked(path):
        return {line.split()[0].replace("\\", "") for line in Path(path).read_text().splitlines() if line.strip()}

    marked = read_marked(arguments.marked)
    also = read_marked(arguments.also) if arguments.also else set()
    for names in (marked, also):
        missing = sorted(names - {item[0] for item in placed})
        if missing:
            print(f"eco_picture: {len(missing)} marked cells are not in the DEF, such as {missing[:3]}", file=sys.stderr)
            return 1
    draw(die, placed, sizes, marked, die, arguments.width, arguments.png, also)
    print(f"{arguments.png}: {len(marked)} cells marked red, {len(also)} blue")
    found = [item for item in placed if item[0] in (also or marked)]
    if arguments.zoom_png:
        xs = sorted(item[2] for item in found)
        ys = sorted(item[3] for item in found)
        # the middle 80% of the marked cells, so that a few far buffers do not spread the view over the die
        low, high = len(xs) // 10, len(xs) - 1 - len(xs) // 10
        margin = 40.0
        area = (xs[low] - margin, ys[low] - margin, xs[high] + margin, ys[high] + margin)
        draw(die, placed, sizes, marked, area, arguments.width, arguments.zoom_png, also)
        print(f"{arguments.zoom_png}: {area[2] - area[0]:.0f} x {area[3] - area[1]:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
