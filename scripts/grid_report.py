#!/usr/bin/env python3
"""Static drop and current density of the supply grid at 1.25 times the peak workload's power."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

LOAD_FACTOR = 1.25
DROP_SHARE = 0.02
DENSITY_SHARE = 0.70
TILE_UM = 5.0
TOLERANCE = 0.003
VIA_REACH_UM = 10.0
LISTED = 10


class CannotRun(Exception):
    pass


# LEF

def lef_tokens(path):
    """Words of a LEF file, a quoted string as one word, comments left out."""
    tokens = []
    for item in re.finditer(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+', Path(path).read_text()):
        if not item.group().startswith("#"):
            tokens.append(item.group())
    return tokens


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def is_end(tokens, index, name):
    return tokens[index].upper() == "END" and tokens[index + 1] == name


def skip_block(tokens, index, name):
    while not is_end(tokens, index, name):
        index += 1
    return index + 2


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number") from None


class Technology:
    def __init__(self):
        self.order = []
        self.kind = {}
        self.limit = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            word = tokens[index].upper()
            if word == "LAYER":
                index = self.read_layer(tokens, index + 1, path)
            elif word == "VIA":
                index = self.read_via(tokens, index + 1)
            elif word == "MACRO":
                index = self.read_macro(tokens, index + 1, path)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                index = skip_block(tokens, index + 2, tokens[index + 1])
            elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"):
                index = skip_block(tokens, index + 1, word)
            elif word == "END":
                index += 2
            else:
                index = skip_statement(tokens, index)

    def read_layer(self, tokens, index, path):
        name = tokens[index]
        index += 1
        while not is_end(tokens, index, name):
            if tokens[index].upper() == "TYPE":
                self.kind[name] = tokens[index + 1].upper()
                if tokens[index + 1].upper() in ("ROUTING", "CUT"):
                    self.order.append(name)
            elif tokens[index].upper() == "DCCURRENTDENSITY":
                if tokens[index + 1].upper() != "AVERAGE" or tokens[index + 3] != ";":
                    raise CannotRun(f"{path}: DCCURRENTDENSITY of {name} is not a single average value")
                self.limit[name] = number(tokens[index + 2], f"{path}, layer {name}")
            index = skip_statement(tokens, index)
        return index + 2

    def read_via(self, tokens, index):
        name = tokens[index]
        index += 1
        shapes = defaultdict(list)
        layer = None
        while not is_end(tokens, index, name):
            if tokens[index].upper() == "LAYER":
                layer = tokens[index + 1]
            elif tokens[index].upper() == "RECT":
                values = [float(value) for value in tokens[index + 1:index + 5]]
                shapes[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3])))
            index = skip_statement(tokens, index)
        self.vias[name] = dict(shapes)
        return index + 2

    def read_macro(self, tokens, index, path):
        name = tokens[index]
        index += 1
        macro = {"class": "", "size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
        while not is_end(tokens, index, name):
            word = tokens[index].upper()
            if word == "CLASS":
                macro["class"] = tokens[index + 1].upper()
                index = skip_statement(tokens, index)
            elif word == "SIZE":
                macro["size"] = (number(tokens[index + 1], path), number(tokens[index + 3], path))
                index = skip_statement(tokens, index)
            elif word == "ORIGIN":
                macro["origin"] = (number(tokens[index + 1], path), number(tokens[index + 2], path))
                index = skip_statement(tokens, index)
            elif word == "PIN":
                index = self.read_pin(tokens, index + 1, macro)
            elif word == "OBS":
                while tokens[index].upper() != "END":
                    index = skip_statement(tokens, index + 1) if tokens[index].upper() != "OBS" else index + 1
                index += 1
            else:
                index = skip_statement(tokens, index)
        self.macros[name] = macro
        return index + 2

    def read_pin(self, tokens, index, macro):
        name = tokens[index]
        index += 1
        use = ""
        shapes = []
        layer = None
        while not is_end(tokens, index, name):
            word = tokens[index].upper()
            if word == "USE":
                use = tokens[index + 1].upper()
            elif word == "PORT" or word == "END":
                index += 1
                continue
            elif word == "LAYER":
                layer = tokens[index + 1]
            elif word in ("RECT", "POLYGON"):
                values = []
                position = index + 1
                while tokens[position] != ";":
                    if tokens[position].upper() != "MASK":
                        values.append(float(tokens[position]))
                    else:
                        position += 1
                    position += 1
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index = skip_statement(tokens, index)
        if use in ("POWER", "GROUND"):
            macro["pins"][name] = shapes
        return index + 2

    def cut_between(self, lower, upper):
        if lower not in self.order or upper not in self.order:
            return None
        low, high = sorted((self.order.index(lower), self.order.index(upper)))
        if high - low != 2 or self.kind[self.order[low + 1]] != "CUT":
            return None
        return self.order[low + 1]


# DEF

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def transform(box, orient, origin, size):
    """A macro's box placed with its rotated outline's lower left at origin."""
    width, height = size
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            point = (y, x)
        moved.append((point[0] + origin[0], point[1] + origin[1]))
    (a, b), (c, d) = moved
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def def_statements(path, sections):
    """Statements of the named sections, as token lists; other sections are passed over line by line."""
    section = None
    pending = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    yield "UNITS", words
                elif words[0] == "ROW":
                    yield "ROWS", words
                elif words[0] in sections and len(words) > 1 and words[-1] == ";":
                    section = words[0]
                elif words[0] in ("NETS", "COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "BLOCKAGES", "FILLS",
                                  "GROUPS", "REGIONS", "NONDEFAULTRULES", "PINPROPERTIES", "STYLES",
                                  "SCANCHAINS", "PROPERTYDEFINITIONS"):
                    section = "skip " + words[0]
                continue
            if words[0] == "END" and len(words) > 1 and section.endswith(words[1]):
                section = None
                pending = []
                continue
            if section.startswith("skip"):
                continue
            pending.extend(words)
            if pending[-1] == ";" or line.rstrip().endswith(";"):
                if pending[-1].endswith(";") and pending[-1] != ";":
                    pending[-1] = pending[-1][:-1]
                    pending.append(";")
                yield section, pending
                pending = []


class Layout:
    def __init__(self, path, technology, nets):
        self.technology = technology
        self.nets = set(nets)
        self.units = None
        self.vias = {}
        self.rows = []
        self.components = []
        self.shapes = {net: defaultdict(list) for net in nets}
        self.via_instances = {net: [] for net in nets}
        self.ring = {net: [] for net in nets}
        self.ground = set()
        for section, words in def_statements(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")):
            if section == "UNITS":
                self.units = number(words[3], f"{path}: UNITS")
            elif section == "ROWS":
                self.read_row(words)
            elif section == "VIAS":
                self.read_via(words, path)
            elif section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_pin(words, path)
            elif section == "SPECIALNETS":
                self.read_special_net(words, path)
        if self.units is None:
            raise CannotRun(f"{path} has no UNITS")
        self.place_macro_pins()
        for net in nets:
            if not self.shapes[net]:
                raise CannotRun(f"{path} has no wiring of {net}")

    def um(self, value):
        return float(value) / self.units

    def read_row(self, words):
        x, y = self.um(words[3]), self.um(words[4])
        width = height = 0.0
        if "DO" in words and "STEP" in words:
            columns, rows = int(words[words.index("DO") + 1]), int(words[words.index("BY") + 1])
            step = words.index("STEP")
            width = self.um(words[step + 1]) * columns
            height = self.um(words[step + 2]) * rows
        self.rows.append((x, y, x + width, y + height, words[2]))

    def read_via(self, words, path):
        name = words[1]
        fields = {}
        rects = defaultdict(list)
        index = 2
        while words[index] != ";":
            if words[index] != "+":
                raise CannotRun(f"{path}: via {name} has an unread field '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                index += 1
                if words[index] == "+":
                    index += 3
                values = [self.um(word) for word in words[index:index + 8] if word not in ("(", ")")]
                rects[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                     max(values[0], values[2]), max(values[1], values[3])))
                index += 8
                continue
            if key == "POLYGON":
                raise CannotRun(f"{path}: via {name} has a polygon, which is not read")
            values = []
            while words[index] not in ("+", ";"):
                values.append(words[index])
                index += 1
            fields[key] = values
        if "VIARULE" in fields:
            if "PATTERN" in fields:
                raise CannotRun(f"{path}: via {name} leaves cuts out by a pattern")
            self.vias[name] = self.generated_via(name, fields, path)
        else:
            cuts = {layer: boxes for layer, boxes in rects.items()
                    if self.technology.kind.get(layer) == "CUT"}
            if len(cuts) != 1:
                raise CannotRun(f"{path}: via {name} has no single cut layer")
            cut_layer, boxes = next(iter(cuts.items()))
            self.vias[name] = {"cut": cut_layer, "cuts": len(boxes), "shapes": dict(rects)}

    def generated_via(self, name, fields, path):
        try:
            cut_x, cut_y = (self.um(value) for value in fields["CUTSIZE"])
            bottom, cut_layer, top = fields["LAYERS"]
            space_x, space_y = (self.um(value) for value in fields["CUTSPACING"])
            enclosure = [self.um(value) for value in fields["ENCLOSURE"]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin = [self.um(value) for value in fields.get("ORIGIN", ["0", "0"])]
            offset = [self.um(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            raise CannotRun(f"{path}: via {name} is not a complete generated via") from None
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        shapes = {}
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            half_x = array_x / 2 + enclose_x
            half_y = array_y / 2 + enclose_y
            center_x = origin[0] + shift_x
            center_y = origin[1] + shift_y
            shapes[layer] = [(center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y)]
        shapes[cut_layer] = [(origin[0] - array_x / 2, origin[1] - array_y / 2,
                              origin[0] + array_x / 2, origin[1] + array_y / 2)]
        return {"cut": cut_layer, "cuts": rows * columns, "shapes": shapes}

    def via_of(self, name, path):
        if name in self.vias:
            return self.vias[name]
        if name in self.technology.vias:
            shapes = self.technology.vias[name]
            cuts = {layer: boxes for layer, boxes in shapes.items() if self.technology.kind.get(layer) == "CUT"}
            if len(cuts) != 1:
                raise CannotRun(f"via {name} has no single cut layer")
            cut_layer, boxes = next(iter(cuts.items()))
            self.vias[name] = {"cut": cut_layer, "cuts": len(boxes), "shapes": shapes}
            return self.vias[name]
        raise CannotRun(f"{path}: via {name} is defined nowhere")

    def read_component(self, words):
        name, master = words[1], words[2]
        macro = self.technology.macros.get(master)
        if macro is None or not macro["pins"]:
            return
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                origin = (self.um(words[index + 2]), self.um(words[index + 3]))
                orient = words[index + 5]
                self.components.append((name, master, origin, orient))
                return

    def read_pin(self, words, path):
        if "NET" not in words or words[words.index("NET") + 1] not in self.nets:
            return
        net = words[words.index("NET") + 1]
        ports = []
        port = {"boxes": [], "origin": None, "orient": "N"}
        index = 0
        while index < len(words):
            word = words[index]
            if word == "PORT" and (port["boxes"] or port["origin"]):
                ports.append(port)
                port = {"boxes": [], "origin": None, "orient": "N"}
            elif word == "LAYER":
                layer = words[index + 1]
                values = [value for value in words[index + 2:index + 14] if value not in ("(", ")")]
                if values[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    values = values[2:]
                x0, y0, x1, y1 = (self.um(value) for value in values[:4])
                port["boxes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif word in ("POLYGON", "VIA"):
                raise CannotRun(f"{path}: supply pin {words[1]} has a {word}, which is not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                port["origin"] = (self.um(words[index + 2]), self.um(words[index + 3]))
                port["orient"] = words[index + 5]
            index += 1
        ports.append(port)
        for port in ports:
            if port["origin"] is None:
                continue
            for layer, box in port["boxes"]:
                x0, y0, x1, y1 = box
                if port["orient"] not in ORIENTATIONS:
                    raise CannotRun(f"{path}: pin {words[1]} has orientation {port['orient']}")
                # Pin shapes are relative to the pin's own origin.
                placed = transform((x0, y0, x1, y1), port["orient"], (0.0, 0.0), (0.0, 0.0))
                placed = (placed[0] + port["origin"][0], placed[1] + port["origin"][1],
                          placed[2] + port["origin"][0], placed[3] + port["origin"][1])
                self.add_shape(net, layer, placed, "pin")

    def read_special_net(self, words, path):
        net = words[1]
        if net not in self.nets:
            return
        index = 2
        while index < len(words) and words[index] != ";":
            if words[index] == "+" and words[index + 1] == "USE" and words[index + 2] == "GROUND":
                self.ground.add(net)
                index += 3
            elif words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index = self.read_wiring(net, words, index + 2, path)
            elif words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                values = [self.um(value) for value in words[index + 3:index + 11] if value not in ("(", ")")]
                self.add_shape(net, layer, (min(values[0], values[2]), min(values[1], values[3]),
                                            max(values[0], values[2]), max(values[1], values[3])), "rect")
                index += 11
            elif words[index] == "+" and words[index + 1] in ("POLYGON", "SHIELD"):
                raise CannotRun(f"{path}: {net} has a {words[index + 1]}, which is not read")
            else:
                index += 1

    def read_wiring(self, net, words, index, path):
        while True:
            layer = words[index]
            width = self.um(words[index + 1])
            index += 2
            shape = "STRIPE"
            while words[index] == "+":
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                    index += 3
                elif words[index + 1] in ("STYLE", "MASK"):
                    index += 3
                else:
                    raise CannotRun(f"{path}: {net} has an unread wiring field '{words[index + 1]}'")
            previous = None
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                if words[index] == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    x = previous[0] if values[0] == "*" else self.um(values[0])
                    y = previous[1] if values[1] == "*" else self.um(values[1])
                    if previous is not None and width > 0:
                        self.add_wire(net, layer, previous, (x, y), width, shape)
                    previous = (x, y)
                    index = end + 1
                elif words[index] == "MASK":
                    index += 2
                else:
                    via = self.via_of(words[index], path)
                    repeat = [(0, 0)]
                    if index + 1 < len(words) and words[index + 1] == "DO":
                        count_x, count_y = int(words[index + 2]), int(words[index + 4])
                        step_x, step_y = self.um(words[index + 6]), self.um(words[index + 7])
                        repeat = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
                        index += 7
                    for shift_x, shift_y in repeat:
                        self.add_via(net, via, (previous[0] + shift_x, previous[1] + shift_y), shape)
                    index += 1
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index

    def add_wire(self, net, layer, start, end, width, shape):
        half = width / 2
        x0, x1 = sorted((start[0], end[0]))
        y0, y1 = sorted((start[1], end[1]))
        box = (x0 - half, y0 - half, x1 + half, y1 + half)
        self.add_shape(net, layer, box, shape)
        if shape == "RING":
            self.ring[net].append(box)

    def add_via(self, net, via, point, shape):
        placed = {layer: [(box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1])
                          for box in boxes] for layer, boxes in via["shapes"].items()}
        self.via_instances[net].append({"cut": via["cut"], "cuts": via["cuts"], "shapes": placed,
                                        "point": point, "current": 0.0})
        for layer, boxes in placed.items():
            if self.technology.kind.get(layer) == "ROUTING":
                for box in boxes:
                    self.add_shape(net, layer, box, "via")
        if shape == "RING":
            self.ring[net].append(placed[via["cut"]][0])

    def add_shape(self, net, layer, box, shape):
        self.shapes[net][layer].append((shape, box))

    def place_macro_pins(self):
        for name, master, origin, orient in self.components:
            macro = self.technology.macros[master]
            for pin, shapes in macro["pins"].items():
                for net in self.nets:
                    if not self.pin_on_net(pin, net):
                        continue
                    shift_x, shift_y = macro["origin"]
                    for layer, box in shapes:
                        box = (box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y)
                        placed = transform(box, orient, origin, macro["size"])
                        self.add_shape(net, layer, placed, "cell" if macro["class"] == "CORE" else "macro")

    def pads_on(self, net):
        return any(self.technology.macros[master]["class"] == "PAD"
                   and any(self.pin_on_net(pin, net) for pin in self.technology.macros[master]["pins"])
                   for _, master, _, _ in self.components)

    @staticmethod
    def pin_on_net(pin, net):
        """The supply pins of the pads and memories, joined to the core nets by global connection."""
        name = pin.lower()
        if net == "VDD":
            return name in ("vdd", "vdd!", "vddarray!")
        if net == "VSS":
            return name in ("vss", "vss!")
        return name == net.lower()

    def core_region(self, net):
        """Inside the ring, or the rows where there is no ring; pad connections lie outside it."""
        sites = [row[4] for row in self.rows]
        core_site = max(set(sites), key=sites.count) if sites else None
        boxes = self.ring[net] or [row[:4] for row in self.rows if row[4] == core_site]
        if not boxes:
            raise CannotRun(f"the layout has neither a ring of {net} nor rows")
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


# geometry index

class Index:
    def __init__(self, boxes):
        self.tiles = defaultdict(list)
        for item, box in boxes:
            left, low = box[0] - TOLERANCE, box[1] - TOLERANCE
            right, high = box[2] + TOLERANCE, box[3] + TOLERANCE
            for tile_x in range(int(left // TILE_UM), int(right // TILE_UM) + 1):
                for tile_y in range(int(low // TILE_UM), int(high // TILE_UM) + 1):
                    self.tiles[tile_x, tile_y].append((box, item))

    def at(self, point):
        return self.tiles.get((int(point[0] // TILE_UM), int(point[1] // TILE_UM)), [])

    def around(self, point, reach):
        found = {}
        for tile_x in range(int((point[0] - reach) // TILE_UM), int((point[0] + reach) // TILE_UM) + 1):
            for tile_y in range(int((point[1] - reach) // TILE_UM), int((point[1] + reach) // TILE_UM) + 1):
                for box, item in self.tiles.get((tile_x, tile_y), []):
                    found[id(item)] = (box, item)
        return list(found.values())


def inside(point, box):
    return (box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE
            and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE)


def segment_width(start, end, candidates):
    """The width of the narrowest shape that carries the segment lengthwise, and that shape's kind.

    A segment between two shapes of one pin (a cell's rail and its finger) takes the narrower one."""
    along_x = abs(end[0] - start[0]) >= abs(end[1] - start[1])
    lengthwise = []
    across = []
    touching = []
    for box, shape in candidates:
        size_x, size_y = box[2] - box[0], box[3] - box[1]
        width = size_y if along_x else size_x
        if not (inside(start, box) and inside(end, box)):
            if inside(start, box) or inside(end, box):
                touching.append((min(size_x, size_y), shape))
            continue
        if (size_x >= size_y) == along_x:
            lengthwise.append((width, shape))
        else:
            across.append((width, shape))
    found = lengthwise or across or touching
    return min(found) if found else (None, None)


# solver results

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_FIELDS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_currents(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if header != CURRENT_HEADER:
            raise CannotRun(f"{path}: unexpected header {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise CannotRun(f"{path}:{line}: unparsed line {row}")
            try:
                rows.append((row[0].strip(), (float(row[1]), float(row[2])),
                             row[3].strip(), (float(row[4]), float(row[5])), abs(float(row[6]))))
            except ValueError:
                raise CannotRun(f"{path}:{line}: unparsed line {row}") from None
    if not rows:
        raise CannotRun(f"{path} holds no segment")
    return rows


def read_voltages(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, skipinitialspace=True)
        if reader.fieldnames is None or any(field not in reader.fieldnames for field in VOLTAGE_FIELDS):
            raise CannotRun(f"{path}: unexpected header {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            try:
                rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                             float(row["Voltage"])))
            except (TypeError, ValueError):
                raise CannotRun(f"{path}:{line}: unparsed line {row}") from None
    if not rows:
        raise CannotRun(f"{path} holds no voltage")
    return rows


def read_power(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
        return float(figures["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise CannotRun(f"{path} has no figure power_mw") from None


# checks

def drop(voltages, rail, scale):
    worst = max(voltages, key=lambda row: abs(row[3] - rail))
    return abs(worst[3] - rail) * LOAD_FACTOR * scale, worst


def box_gap(box, other):
    """The distance between two boxes, 0 where they touch or overlap."""
    gap_x = max(box[0] - other[2], other[0] - box[2], 0.0)
    gap_y = max(box[1] - other[3], other[1] - box[3], 0.0)
    return (gap_x ** 2 + gap_y ** 2) ** 0.5


def densities(net, currents, layout, technology, scale):
    """Each wire segment, via and pad connection with its current at 1.25 times the load."""
    shapes = {layer: Index(items) for layer, items in layout.shapes[net].items()}
    vias = defaultdict(list)
    for via in layout.via_instances[net]:
        boxes = [box for layer_boxes in via["shapes"].values() for box in layer_boxes]
        outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes))
        vias[via["cut"]].append((via, outline))
    via_index = {cut: Index([(via, box) for via, box in items]) for cut, items in vias.items()}
    for via in layout.via_instances[net]:
        via["current"] = 0.0
    region = layout.core_region(net)

    def outside(point):
        return not inside(point, region)

    items = []
    nearest = []
    for layer, start, other, end, amperes in currents:
        for name in (layer, other):
            if name not in technology.kind:
                raise CannotRun(f"{net}: layer {name} is not in the technology LEF")
        milliamperes = amperes * 1e3 * LOAD_FACTOR * scale
        if layer == other:
            if layer not in technology.limit:
                raise CannotRun(f"{net}: the technology LEF gives {layer} no DCCURRENTDENSITY")
            index = shapes.get(layer)
            width, shape = segment_width(start, end, index.at(start) + index.at(end)) if index else (None, None)
            if width is None:
                raise CannotRun(f"{net}: the segment {layer} {start} to {end} lies on no shape of the layout")
            if outside(start) or outside(end):
                kind = "pad"
            elif shape == "cell":
                kind = "cell"
            else:
                kind = "grid"
            limit = DENSITY_SHARE * technology.limit[layer]
            items.append((milliamperes / width / limit, kind, layer, start, milliamperes,
                          f"{width:.2f} um", milliamperes / width, limit, "mA/um"))
            continue
        cut = technology.cut_between(layer, other)
        if cut is None:
            raise CannotRun(f"{net}: no single cut layer joins {layer} and {other}")
        if cut not in technology.limit:
            raise CannotRun(f"{net}: the technology LEF gives {cut} no DCCURRENTDENSITY")
        # The solver joins a via to the nearest node of each layer, so the via stands at a corner of the box
        # that the two nodes span, and its metal need not reach either of them.
        candidates = via_index.get(cut, Index([]))
        nearby = candidates.around(start, VIA_REACH_UM)
        corners = [(x, y) for x in (start[0], end[0]) for y in (start[1], end[1])]
        found = next((via for _, via in nearby
                      if any(abs(via["point"][0] - x) <= TOLERANCE and abs(via["point"][1] - y) <= TOLERANCE
                             for x, y in corners)), None)
        if found is None:
            found = next((via for box, via in nearby if inside(start, box) or inside(end, box)), None)
        if found is None:
            # Where a wide strap meets a via array off its nodes, the solver joins the array's cut to a node
            # of the strap a few um away: take the nearest via of that cut layer within reach, and count it.
            span = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
            ranked = sorted((box_gap(box, span), id(via), via) for box, via in nearby)
            if ranked and ranked[0][0] <= VIA_REACH_UM:
                found = ranked[0][2]
                nearest.append((layer, start, other, end, ranked[0][0]))
        if found is None:
            raise CannotRun(f"{net}: the via from {layer} {start} to {other} {end} matches no via of the layout")
        found["current"] += milliamperes

    for via in layout.via_instances[net]:
        if via["current"] == 0.0:
            continue
        kind = "pad" if outside(via["point"]) else "via"
        limit = DENSITY_SHARE * technology.limit[via["cut"]]
        per_cut = via["current"] / via["cuts"]
        items.append((per_cut / limit, kind, via["cut"], via["point"], via["current"],
                      f"{via['cuts']} cuts", per_cut, limit, "mA/cut"))
    return items, nearest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, type=Path, help="folder of NET.voltage.csv and NET.current.csv")
    parser.add_argument("--figures", required=True, type=Path, help="the sign-off report.json")
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="the routed DEF")
    parser.add_argument("--lef", required=True, nargs="+", type=Path, help="technology LEF first, then cells")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the power corner, V")
    parser.add_argument("--corner-power", type=float, help="the workload's power at another corner, mW; the "
                        "solver's currents are scaled to it")
    parser.add_argument("--corner-supply", type=float, help="supply of that corner, V")
    parser.add_argument("--out", type=Path, help="report file")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    failed = False
    try:
        for path in [args.layout, *args.lef]:
            if not path.is_file():
                raise CannotRun(f"{path} is missing")
        power = read_power(args.figures)
        technology = Technology()
        for lef in args.lef:
            technology.read(lef)
        if not technology.limit:
            raise CannotRun(f"{args.lef[0]} gives no DCCURRENTDENSITY")
        layout = Layout(args.layout, technology, args.nets)

        # Static drop and current are linear in the load current, so another corner's power scales the solution
        # by the ratio of the currents, each power over its own supply.
        scale, supply, judged = 1.0, args.supply, power
        if args.corner_power is not None or args.corner_supply is not None:
            if args.corner_power is None or args.corner_supply is None:
                raise CannotRun("--corner-power and --corner-supply go together")
            scale = (args.corner_power / args.corner_supply) / (power / args.supply)
            supply, judged = args.corner_supply, args.corner_power
            say(f"sign-off's solution at {power:.2f} mW and {args.supply} V, scaled by {scale:.3f} to "
                f"{judged:.2f} mW at {supply} V")
        limit_mv = DROP_SHARE * supply * 1e3
        say(f"workload power {judged:.2f} mW, judged at {LOAD_FACTOR} times: {judged * LOAD_FACTOR:.2f} mW, "
            f"about {judged * LOAD_FACTOR / supply:.1f} mA a rail")
        say(f"static drop limit {limit_mv:.1f} mV ({DROP_SHARE * 100:.0f}% of {supply} V), "
            f"current density limit {DENSITY_SHARE * 100:.0f}% of the technology LEF's DC limit")
        say()

        for net in args.nets:
            voltages = read_voltages(args.ir / f"{net}.voltage.csv")
            currents = read_currents(args.ir / f"{net}.current.csv")
            value, worst = drop(voltages, 0.0 if net in layout.ground else args.supply, scale)
            verdict = "ok" if value * 1e3 <= limit_mv else "FAIL"
            failed |= verdict == "FAIL"
            say(f"{net} static drop {value * 1e3:.2f} mV of {limit_mv:.1f} mV at {worst[0]} "
                f"({worst[1]:.1f}, {worst[2]:.1f}): {verdict}")

            items, nearest = densities(net, currents, layout, technology, scale)
            if nearest:
                say(f"  {len(nearest)} of the solver's via connections lie off every via and were given to the "
                    f"nearest via of their cut layer, at most {max(item[4] for item in nearest):.2f} um away:")
                for layer, start, other, end, gap in nearest[:LISTED]:
                    say(f"    {layer} ({start[0]:.2f}, {start[1]:.2f}) to {other} ({end[0]:.2f}, {end[1]:.2f}), "
                        f"{gap:.2f} um")
            for kind, title in (("grid", "grid segments"), ("via", "vias"), ("pad", "pad connections"),
                                ("cell", "cell supply pins")):
                chosen = sorted((item for item in items if item[1] == kind), key=lambda item: -item[0])
                over = [item for item in chosen if item[0] > 1.0]
                failed |= bool(over)
                say(f"  {title}: {len(chosen)}, {len(over)} over the limit")
                for ratio, _, layer, point, milliamperes, size, density, limit, unit in chosen[:LISTED]:
                    say(f"    {ratio * 100:6.1f}%  {layer:<9} ({point[0]:8.2f}, {point[1]:8.2f})  "
                        f"{milliamperes:8.3f} mA  {size:>9}  {density:7.3f} of {limit:.3f} {unit}")
                if not chosen and (kind in ("grid", "via") or kind == "pad" and layout.pads_on(net)):
                    raise CannotRun(f"{net} has no {title} in {args.ir}")
            say()
    except CannotRun as error:
        say(f"FAIL: cannot run: {error}")
        failed = True
    except (IndexError, KeyError, ValueError) as error:
        say(f"FAIL: cannot run: an input could not be read ({error!r})")
        failed = True

    say("grid report: FAIL" if failed else "grid report: PASS")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
