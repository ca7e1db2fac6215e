#!/usr/bin/env python3
"""Holds a placed corr_chip DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib

PAD_ORDER = {
    "west": ["adc_i_0", "adc_i_1", "adc_i_2", "adc_i_3", "adc_q_0", "adc_q_1", "adc_q_2", "adc_q_3", "adc_clk",
             "vss_west", "vdd_west", "iovdd_west", "iovss_west"],
    "east": ["res_frame", "res_data_0", "res_data_1", "res_data_2", "res_data_3", "res_clk",
             "vss_east", "vdd_east", "iovdd_east", "iovss_east"],
    "north": ["iovdd_north", "iovss_north", "ring_clk", "ring_sync_in", "ring_data_in", "vss_north_mid",
              "vdd_north_mid", "time_mark", "rst_n", "vss_north_east", "vdd_north_east", "ring_sync_out",
              "ring_data_out"],
    "south": ["tck", "tms", "tdi", "tdo", "trst_n", "vss_south_clock", "vdd_south_clock", "core_clk",
              "vss_south_mid", "vdd_south_mid", "test_mode", "scan_en", "scan_in_0", "scan_in_1",
              "scan_out_0", "scan_out_1"],
}

ACC = "RM_IHPSG13_1P_256x64_c2_bm_bist"
STATE = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SBUF = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MACRO_SIZE = {ACC: (784.48, 118.78), STATE: (784.48, 64.36), SBUF: (702.83, 136.97)}
HALO = 20.0
TOLERANCE = 0.5
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")


class Design:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.nets = {}
        self.special = {}
        self.rows = []
        section = None
        net = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                    self.die = [n / self.units for n in numbers[:2] + numbers[-2:]]
                elif text.startswith("ROW "):
                    fields = text.split()
                    x, y = float(fields[3]) / self.units, float(fields[4]) / self.units
                    count, step = int(fields[7]), float(fields[11]) / self.units
                    self.rows.append((x, y, x + count * step))
                elif re.match(r"^(COMPONENTS|NETS|SPECIALNETS) ", text):
                    section = text.split()[0]
                elif text.startswith("END ") and text.split()[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = None
                elif section:
                    statement += " " + text
                    if text.endswith(";"):
                        self.statement(section, statement.strip())
                        statement = ""

    def statement(self, section, text):
        if section == "COMPONENTS" and text.startswith("- "):
            fields = text.split()
            name, master = fields[1], fields[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            else:
                location = None
            self.components[name] = (master, location)
        elif section == "NETS" and text.startswith("- "):
            name = text.split()[1]
            # the connections come before the first '+'; a routed net's points follow it
            pins = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
            self.nets[name] = [(inst, pin) for inst, pin in pins]
        elif section == "SPECIALNETS" and text.startswith("- "):
            name = text.split()[1]
            wires = re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text)
            self.special[name] = wires


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, condition, what, detail=""):
        print(f"{'PASS' if condition else 'FAIL'} {what}{': ' + detail if detail else ''}")
        if not condition:
            self.failures += 1


def read_settings(config_paths, limits_path):
    """The flow's configuration, then the level's settings file, each a make file of NAME = VALUE lines."""
    settings = {}

    def read(config_path):
        with open(config_path) as handle:
            for line in handle:
                match = re.match(r"^(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
                # a settings file that takes another level's, beside it
                included = re.match(r"^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+\.mk)\s*$", line)
                if included:
                    read(os.path.join(os.path.dirname(config_path), included.group(1)))

    for config_path in config_paths:
        read(config_path)
    # make puts a setting given on its command line into the recipe's environment, over the level's file
    if "SPARE_CLOCK_GATE" in os.environ:
        settings["SPARE_CLOCK_GATE"] = os.environ["SPARE_CLOCK_GATE"]
    if settings.get("SPARE_CLOCK_GATE", "") not in ("", "0", "1"):
        raise SystemExit(f"FAIL settings: SPARE_CLOCK_GATE is {settings['SPARE_CLOCK_GATE']!r}, not 0 or 1")
    for name in ("CORE_SIDE", "CORE_INSET", "CHECK_CHANNEL", "CHECK_UTILIZATION_MIN", "CHECK_UTILIZATION_MAX",
                 "CHECK_UTILIZATION_ROUTED_MAX", "ACC_COLUMN"):
        if name not in settings:
            raise SystemExit(f"FAIL settings: {name} is in none of {', '.join(config_paths)}")
    with open(limits_path, "rb") as handle:
        settings["limits"] = tomllib.load(handle)
    return settings


def macro_box(master, location):
    width, height = MACRO_SIZE[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def close(a, b):
    return abs(a - b) <= TOLERANCE


def on_grid(value):
    return abs(value * 200 - round(value * 200)) < 1e-6


def cell_area(design, lef_sizes, name):
    master = design.components[name][0]
    return lef_sizes.get(master, (0.0, 0.0))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    master = fields[1]
                elif master and fields[:1] == ["SIZE"]:
                    sizes[master] = (float(fields[1]), float(fields[3]))
                    master = None
    return sizes


def check_outline(design, settings, report):
    side = float(settings["CORE_SIDE"])
    inset = float(settings["CORE_INSET"])
    row_height = 3.78
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + row_height)
    report.check(abs(core[2] - core[0] - side) < row_height and abs(core[3] - core[1] - side) < row_height,
                 "core is the planned square",
                 f"{core[2] - core[0]:.2f} by {core[3] - core[1]:.2f} um for {side:.0f}")
    report.check(close(design.die[2] - design.die[0], side + 2 * inset) and
                 close(design.die[3] - design.die[1], side + 2 * inset),
                 "die is the core and the pad ring", f"{design.die[2] - design.die[0]:.1f} um square")
    return core


def check_macros(design, settings, core_box, report):
    channel = float(settings["CHECK_CHANNEL"])
    macros = {name: value for name, value in design.components.items() if value[0] in MACRO_SIZE}
    report.check(len(macros) == 9, "nine memory macros", f"{len(macros)} found")
    boxes = {}
    for name, (master, location) in macros.items():
        report.check(location is not None and location[2] in ("N", "FS"), f"{name} is R0 or MX",
                     location[2] if location else "unplaced")
        if location is None:
            continue
        report.check(on_grid(location[0]) and on_grid(location[1]), f"{name} on the manufacturing grid")
        boxes[name] = macro_box(master, location)
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            report.check(not overlap, f"{first} clear of {second}")

    def strip(index):
        pattern = re.compile(rf"(^|\.)(u_strip{index}|g_strip\[{index}\]\.u_strip)\.")
        found = [name for name in boxes if pattern.search(name.replace("\\", ""))]
        return found[0] if len(found) == 1 else None

    strips = [strip(index) for index in range(6)]
    report.check(all(strips), "six accumulator macros found by strip")
    if all(strips):
        for index, name in enumerate(strips):
            box = boxes[name]
            orient = design.components[name][1][2]
            report.check(close(box[2], core_box[2]), f"ACC{index} flush with the east core edge",
                         f"right edge {box[2]:.2f}, core {core_box[2]:.2f}")
            report.check(orient == ("FS" if index % 2 == 0 else "N"), f"ACC{index} is {'MX' if index % 2 == 0 else 'R0'}")
        for pair in range(3):
            lower, upper = boxes[strips[2 * pair]], boxes[strips[2 * pair + 1]]
            report.check(close(upper[1] - lower[3], channel), f"channel {pair} between ACC{2 * pair} and ACC{2 * pair + 1}",
                         f"{upper[1] - lower[3]:.2f} um")
            if pair:
                below = boxes[strips[2 * pair - 1]]
                report.check(lower[1] >= below[3], f"ACC{2 * pair} above ACC{2 * pair - 1}")

    states = [name for name in boxes if design.components[name][0] == STATE]
    if states:
        box = boxes[states[0]]
        report.check(design.components[states[0]][1][2] == "N", "STATE is R0, pins down")
        report.check(close(box[0], core_box[0]) and close(box[3], core_box[3]), "STATE in the north-west corner",
                     f"({box[0]:.2f}, {box[3]:.2f})")
        if settings["ACC_COLUMN"] == "below_state" and all(strips):
            top = max(boxes[name][3] for name in strips)
            report.check(top + 2 * HALO <= box[1] + TOLERANCE, "accumulator column below the state macro's halo",
                         f"column top {top:.2f}, STATE bottom {box[1]:.2f}")
    halves = {}
    for name in boxes:
        if design.components[name][0] == SBUF:
            halves["low" if "u_ram_low" in name else "high"] = name
    if len(halves) == 2:
        low, high = boxes[halves["low"]], boxes[halves["high"]]
        report.check(design.components[halves["low"]][1][2] == "FS" and design.components[halves["high"]][1][2] == "N",
                     "SBUF0 is MX below, SBUF1 R0 above")
        report.check(high[1] > low[3], "SBUF1 above SBUF0")
        report.check(close(low[0], core_box[0]) and close(high[0], core_box[0]), "sample buffer on the west edge")
        report.check(low[1] < (core_box[1] + core_box[3]) / 2, "sample buffer in the south half")
    return boxes


def check_cells(design, settings, boxes, core_box, lef_sizes, report):
    cell_total = 0.0
    crowded = []
    expanded = [(b[0] - HALO + 0.01, b[1] - HALO + 0.01, b[2] + HALO - 0.01, b[3] + HALO - 0.01) for b in boxes.values()]
    unplaced = 0
    for name, (master, location) in design.components.items():
        if master in MACRO_SIZE or master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            continue
        if master.startswith("sg13g2_fill"):
            continue
        if location is None:
            unplaced += 1
            continue
        width, height = lef_sizes.get(master, (0.0, 0.0))
        cell_total += width * height
        x, y = location[0], location[1]
        for box in expanded:
            if x < box[2] and box[0] < x + width and y < box[3] and box[1] < y + height:
                crowded.append(name)
                break
    report.check(unplaced == 0, "every cell placed", f"{unplaced} unplaced")
    report.check(not crowded, "no cell inside a macro halo", f"{len(crowded)} inside, e.g. {crowded[:3]}")
    macro_total = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    utilization = 100.0 * (cell_total + macro_total) / core_area
    # the rows that the macros' halos leave, against which the placement density target is set
    row_area = sum((row[2] - row[0]) * 3.78 for row in design.rows)
    print(f"NOTE row area {row_area:.0f} um2, mean cell density on the rows {100.0 * cell_total / row_area:.1f}%")
    figures = f"{utilization:.1f}% (cells {cell_total:.0f} um2, macros {macro_total:.0f} um2, core {core_area:.0f} um2)"
    if settings["stage"] == "placed":
        low, high = float(settings["CHECK_UTILIZATION_MIN"]), float(settings["CHECK_UTILIZATION_MAX"])
    elif settings["CHECK_UTILIZATION_ROUTED_MAX"] == "none":
        # the level's range holds at placement, before the clock tree; the routed figure is recorded beside it
        print(f"NOTE utilization of the routed layout, not judged: {figures}")
        return
    else:
        low, high = 0.0, float(settings["CHECK_UTILIZATION_ROUTED_MAX"])
    report.check(low <= utilization <= high, f"utilization within {low:g}% to {high:g}%", figures)


def check_pads(design, core_box, report):
    pads = {}
    for name, (master, location) in design.components.items():
        if master.startswith("sg13g2_IOPad") and location:
            pads[name] = location
    report.check(len(pads) == 52, "52 pads placed", f"{len(pads)} found")
    edges = {side: [] for side in PAD_ORDER}
    for name, (x, y, _orient) in pads.items():
        if x < core_box[0] and y > core_box[1] - 200 and y < core_box[3] + 200 and x < design.die[0] + 400:
            side, along = "west", y
        elif x > core_box[2]:
            side, along = "east", y
        elif y > core_box[3]:
            side, along = "north", x
        else:
            side, along = "south", x
        edges[side].append((along, name.replace("\\", "").split("pad_", 1)[-1]))
    for side, expected in PAD_ORDER.items():
        found = [suffix for _, suffix in sorted(edges[side])]
        report.check(found == expected, f"{side} pads in order", " ".join(found) if found != expected else "")
    bonds = [name for name, (master, _) in design.components.items() if master.startswith("bondpad")]
    report.check(len(bonds) == 52, "a bond pad on every pad", f"{len(bonds)} found")


def check_supply_straps(design, report):
    for net, master in (("VDD", "sg13g2_IOPadVdd"), ("VSS", "sg13g2_IOPadVss")):
        wires = design.special.get(net, [])
        for name, (pad_master, location) in design.components.items():
            if pad_master != master or location is None:
                continue
            x, y = location[0], location[1]
            box = (x - 180, y - 180, x + 180, y + 180)
            widest = 0.0
            for layer, width, x0, y0, x1, y1 in wires:
                if layer not in ("TopMetal1", "TopMetal2") or x1 == "*" or y1 == "*":
                    continue
                x0, y0 = int(x0) / design.units, int(y0) / design.units
                x1, y1 = int(x1) / design.units, int(y1) / design.units
                low_x, high_x, low_y, high_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
                if low_x < box[2] and box[0] < high_x and low_y < box[3] and box[1] < high_y:
                    if (high_x - low_x) < 200 and (high_y - low_y) < 200:
                        widest = max(widest, int(width) / design.units)
            report.check(widest >= 10.0, f"{name} strapped to the ring", f"widest strap {widest:.1f} um")


def net_of(design, inst, pin):
    for net, pins in design.pin_nets.get(inst, {}).items():
        if pin in pins:
            return net
    return None


def check_chains(design, report):
    design.pin_nets = {}
    loads = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            design.pin_nets.setdefault(inst, {}).setdefault(net, []).append(pin)
            loads.setdefault(net, []).append((inst, pin))

    def pad(suffix):
        found = [name for name, (cell, _) in design.components.items()
                 if cell.startswith("sg13g2_IOPad") and name.replace("\\", "").endswith("pad_" + suffix)]
        return found[0] if found else None

    def master(inst):
        return design.components[inst][0]

    def output_net(inst):
        for candidate in ("Q", "X", "Y"):
            net = net_of(design, inst, candidate)
            if net:
                return net
        return None

    flops = {name for name, (cell, _) in design.components.items() if cell.startswith("sg13g2_sdfrbp")}
    chained = set()
    lengths = []
    for index in range(2):
        start = pad(f"scan_in_{index}")
        end = pad(f"scan_out_{index}")
        net = net_of(design, start, "p2c") if start else None
        count = 0
        latches = 0
        reached = False
        last = None
        seen = set()
        while net and net not in seen:
            seen.add(net)
            step = None
            # the next chain element behind the net, through the buffers and inverter pairs of repair
            frontier = [net]
            for _depth in range(16):
                buffers = []
                for branch in frontier:
                    for inst, pin in loads.get(branch, []):
                        if inst == end and pin == "c2p":
                            reached = True
                        elif pin == "SCD" and inst in flops:
                            step = inst
                        elif pin == "D" and master(inst).startswith("sg13g2_dllrq"):
                            step = inst
                        elif pin == "A" and master(inst).startswith(BUFFERS):
                            buffers.append(inst)
                if reached or step or not buffers:
                    break
                frontier = [output_net(inst) for inst in buffers if output_net(inst)]
            if reached or step is None:
                break
            if step in flops:
                count += 1
                chained.add(step)
                last = step
            else:
                latches += 1
            net = output_net(step)
        report.check(reached and count > 0, f"scan chain {index} from scan_in[{index}] to scan_out[{index}]",
                     f"{count} flops, {latches} lockup latches")
        lengths.append(count)
        if last:
            report.check(not first_stage(design, loads, last), f"scan chain {index} ends off a synchronizer's first stage",
                         last)
    report.check(len(lengths) == 2 and abs(lengths[0] - lengths[1]) <= 1, "scan chains balanced",
                 " and ".join(str(n) for n in lengths))
    report.check(chained == flops, "every flop in a chain", f"{len(flops - chained)} left out")

    # The pad drives only buffers: the root of the tree, and after the clock tree the hold repair's buffers.
    enable = pad("scan_en")
    net = net_of(design, enable, "p2c") if enable else None
    sinks = [(inst, pin) for inst, pin in loads.get(net, []) if inst != enable] if net else []
    others = [f"{inst}/{pin}" for inst, pin in sinks if pin != "A" or not master(inst).startswith(BUFFERS)]
    report.check(net is not None and sinks and not others, "scan_en drives a buffer tree",
                 f"{len(sinks)} buffers at the pad" if not others else f"not a buffer at the pad: {others[0]}")


# one spare cluster: two flops, four tie cells and one of each gate
SPARE_CLUSTER = {"sg13g2_inv_1": 1, "sg13g2_inv_4": 1, "sg13g2_buf_1": 1, "sg13g2_buf_4": 1, "sg13g2_nand2_1": 1,
                 "sg13g2_nor2_1": 1, "sg13g2_and2_1": 1, "sg13g2_or2_1": 1, "sg13g2_xor2_1": 1, "sg13g2_mux2_1": 1,
                 "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_dfrbp_1": 2, "sg13g2_tielo": 2, "sg13g2_tiehi": 2}
SPARE_OUTPUTS = ("Y", "X", "Q", "Q_N")
# with SPARE_CLOCK_GATE, every cluster adds its flops' clock gate and the gate's tie pair
SPARE_GATE_CELLS = {"sg13g2_slgcp_1": 1, "sg13g2_tielo": 1, "sg13g2_tiehi": 1}


def check_spares(design, settings, spares_path, lef_sizes, report, taken_path=None):
    """The spare cells that the flow inserted, as its list gives them, by type, place, ties and reach. A metal-only
    change names the spares that it takes, which must still stand in their places but are no longer tied."""
    listed = {}
    with open(spares_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"FAIL spare list: unreadable line {line.strip()!r} in {spares_path}")
            listed[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    clusters = {}
    for name, (master, _, _) in listed.items():
        cluster = name.split("_")[1]
        clusters.setdefault(cluster, {}).setdefault(master, 0)
        clusters[cluster][master] += 1
    taken = {}
    if taken_path:
        with open(taken_path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 2:
                    raise SystemExit(f"FAIL taken spares: unreadable line {line.strip()!r} in {taken_path}")
                taken[fields[0]] = fields[1]
        strangers = [name for name, master in taken.items() if listed.get(name, (None,))[0] != master]
        report.check(taken and not strangers, "taken spares are listed spares of their type",
                     f"{len(taken)} taken" + (f", not listed: {strangers[:3]}" if strangers else ""))
        for name in sorted(taken):
            print(f"NOTE taken {name} ({taken[name].replace('sg13g2_', '')})")
    gated = settings.get("SPARE_CLOCK_GATE") == "1"
    cluster_cells = dict(SPARE_CLUSTER)
    if gated:
        for master, count in SPARE_GATE_CELLS.items():
            cluster_cells[master] = cluster_cells.get(master, 0) + count
    whole = [c for c, content in clusters.items() if content == cluster_cells]
    report.check(clusters and len(whole) == len(clusters), "every listed spare cluster whole",
                 f"{len(whole)} of {len(clusters)} clusters of {sum(cluster_cells.values())} cells")

    # by type, on this DEF against the list
    wanted, found = {}, {}
    moved, loose, driven = [], [], []
    for name, (master, x, y) in listed.items():
        wanted[master] = wanted.get(master, 0) + 1
        component = design.components.get(name)
        if component is None or component[0] != master:
            continue
        found[master] = found.get(master, 0) + 1
        location = component[1]
        if location is None or not close(location[0], x) or not close(location[1], y):
            moved.append(name)
        if name in taken:
            continue
        for net, pins in design.pin_nets.get(name, {}).items():
            if any(pin in SPARE_OUTPUTS for pin in pins):
                driven.append(f"{name}/{pins[0]}")
        if not master.startswith("sg13g2_tie"):
            prefix = name.rsplit("_", 1)[0] if master != "sg13g2_dfrbp_1" else "_".join(name.split("_")[:2])
            # the clock gate's clock and scan enable pins are judged with the gate
            unjudged = ("CLK", "GCLK", "SCE") if gated else ("CLK",)
            inputs = [pin for net, pins in design.pin_nets.get(name, {}).items() for pin in pins
                      if pin not in SPARE_OUTPUTS and pin not in unjudged]
            tied = [pin for net, pins in design.pin_nets.get(name, {}).items() for pin in pins
                    if net.startswith("_".join(name.split("_")[:2]) + "_") and not (gated and pin in unjudged)]
            if not inputs or len(tied) != len(inputs):
                loose.append(name)
    table = ", ".join(f"{m.replace('sg13g2_', '')} {found.get(m, 0)}/{n}" for m, n in sorted(wanted.items()))
    report.check(found == wanted, "spare cells by type as inserted", table)
    report.check(not moved, "spare cells where they were inserted", f"{len(moved)} moved, e.g. {moved[:3]}")
    report.check(not loose, "spare inputs tied in their own cluster", f"{len(loose)} not, e.g. {loose[:3]}")
    report.check(not driven, "spare outputs open", f"{len(driven)} connected, e.g. {driven[:3]}")
    if taken:
        left = {}
        for name, (master, _, _) in listed.items():
            if name not in taken:
                left[master] = left.get(master, 0) + 1
        print("NOTE spares left: " + ", ".join(f"{m.replace('sg13g2_', '')} {n}" for m, n in sorted(left.items())))

    # the spare flops' clock: the core clock, above the tree's buffers
    driver_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if pin in ("Q", "X", "Y", "p2c"):
                driver_of[net] = (inst, pin)
    # with the clock gates, the gates' clock in place of the flops'
    clocked = "sg13g2_slgcp_1" if gated else "sg13g2_dfrbp_1"
    roots = set()
    for name, (master, _, _) in listed.items():
        if master == clocked and name in design.components:
            roots.add(clock_root(design, driver_of, net_of(design, name, "CLK")))
    core_clock = [net for net, pins in design.nets.items() if any(inst.endswith("pad_core_clk") and pin == "p2c"
                                                                 for inst, pin in pins)]
    report.check(len(roots) == 1 and roots == set(core_clock),
                 "spare clock gates on the core clock" if gated else "spare flops on the core clock",
                 f"roots {sorted(r or 'none' for r in roots)[:3]}")
    if gated:
        check_spare_gates(design, sorted(clusters), taken, report)
    print(f"NOTE {wanted.get('sg13g2_dfrbp_1', 0)} spare flops, outside the scan chains")

    # reach: every placed cell within SPARE_REACH of a cluster centre, with a margin for the flow's sampling of the
    # rows (every 20 um along every second row)
    centres = []
    for cluster in clusters:
        members = [(x, y) for name, (master, x, y) in listed.items() if name.split("_")[1] == cluster]
        xs = [x for x, _ in members]
        ys = [y for _, y in members]
        centres.append(((min(xs) + max(xs)) / 2.0 + 1.0, min(ys) + 3.78))
    worst, worst_cell = 0.0, None
    for name, (master, location) in design.components.items():
        if location is None or name in listed or master in MACRO_SIZE:
            continue
        if master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "sg13g2_fill")):
            continue
        width, height = lef_sizes.get(master, (0.0, 0.0))
        x, y = location[0] + width / 2.0, location[1] + height / 2.0
        nearest = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres) if centres else 1e9
        if nearest > worst:
            worst, worst_cell = nearest, name
    reach = float(settings["SPARE_REACH"])
    report.check(worst <= reach + 10.0, f"every cell within {reach + 10.0:g} um of a spare cluster",
                 f"{len(clusters)} clusters, farthest cell {worst:.1f} um ({worst_cell})")


def check_spare_gates(design, clusters, taken, report):
    """Each cluster's clock gate: its clock reaches the cluster's two flops and nothing else, its GATE is on a tie
    of its own with a partner of the other value beside it, and its SCE is on the scan enable."""
    driver_of, loads = {}, {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if pin in ("Q", "X", "Y", "p2c", "GCLK", "L_LO", "L_HI"):
                driver_of[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    # loads behind the buffers that the clock tree may add
    def sinks(net):
        found, frontier, seen = set(), [net], set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if pin == "A" and design.components[inst][0].startswith(BUFFERS):
                    frontier.append(net_of(design, inst, "X") or net_of(design, inst, "Y"))
                else:
                    found.add((inst, pin))
        return found

    # the net above the scan enable tree's buffers, and whether an odd number of inverters lies between
    def enable_root(net):
        inverted, seen = False, set()
        while net in driver_of and net not in seen:
            seen.add(net)
            inst, _ = driver_of[net]
            master = design.components[inst][0]
            if not master.startswith(BUFFERS):
                break
            inverted ^= master.startswith("sg13g2_inv_")
            net = net_of(design, inst, "A")
        return net, inverted

    scan_enable = [net for net, pins in design.nets.items()
                   if any(inst.endswith("pad_scan_en") and pin == "p2c" for inst, pin in pins)]
    missing, strays, enables, off_scan = [], [], [], []
    for cluster in clusters:
        gate = f"spare_{cluster}_clock_gate"
        if design.components.get(gate, (None,))[0] != "sg13g2_slgcp_1":
            missing.append(cluster)
            continue
        if gate in taken:
            continue
        flops = {(f"spare_{cluster}_flop_a", "CLK"), (f"spare_{cluster}_flop_b", "CLK")}
        clocked = sinks(net_of(design, gate, "GCLK"))
        if clocked != flops:
            strays.append(f"{cluster}: {' '.join(sorted(f'{inst}/{pin}' for inst, pin in clocked ^ flops))}")

        # the version pairs' rule: one row, at most 4 um apart
        tie, _ = driver_of.get(net_of(design, gate, "GATE"), (None, None))
        pair = {f"spare_{cluster}_tielo_gate", f"spare_{cluster}_tiehi_gate"}
        if tie not in pair:
            enables.append(f"{cluster} GATE on {tie or 'no tie'}")
            continue
        partner = (pair - {tie}).pop()
        if loads.get(net_of(design, tie, "L_LO") or net_of(design, tie, "L_HI")) != [(gate, "GATE")]:
            enables.append(f"{cluster} {tie} drives more than GATE")
        (tie_master, tie_place), (partner_master, partner_place) = \
            design.components[tie], design.components.get(partner, (None, None))
        if {tie_master, partner_master} != {"sg13g2_tielo", "sg13g2_tiehi"}:
            enables.append(f"{cluster} {tie_master} and {partner_master}")
        elif tie_master == "sg13g2_tiehi" and not flops & {(name, "CLK") for name in taken}:
            enables.append(f"{cluster} GATE high with neither flop taken")
        if tie_place is None or partner_place is None:
            enables.append(f"{cluster} tie pair unplaced")
        else:
            distance = ((tie_place[0] - partner_place[0]) ** 2 + (tie_place[1] - partner_place[1]) ** 2) ** 0.5
            if tie_place[1] != partner_place[1] or distance > 4.0:
                enables.append(f"{cluster} {distance:.2f} um apart")

        root, inverted = enable_root(net_of(design, gate, "SCE"))
        if root not in scan_enable or inverted:
            off_scan.append(f"{cluster} on {root}{' inverted' if inverted else ''}")
    report.check(clusters and not missing, "a spare clock gate in every cluster",
                 f"none in {', '.join(missing[:5])}" if missing else f"{len(clusters)} gates")
    report.check(not strays, "spare clock gates clock their cluster's two flops alone", "; ".join(strays[:3]))
    report.check(not enables, "spare clock gate enables tied beside their partners", "; ".join(enables[:3]))
    report.check(scan_enable and not off_scan, "spare clock gates on the scan enable", "; ".join(off_scan[:3]))


def check_version_pairs(design, report):
    """Each version bit's tie cell and its partner of the other value, side by side in one row."""
    distances = []
    faults = []
    for bit in range(8):
        tie = f"u_core.u_config.u_version.u_bit{bit}"
        partner = f"{tie}_partner"
        if tie not in design.components or partner not in design.components:
            faults.append(f"bit {bit} missing")
            continue
        (tie_master, tie_place), (partner_master, partner_place) = design.components[tie], design.components[partner]
        if {tie_master, partner_master} != {"sg13g2_tielo", "sg13g2_tiehi"}:
            faults.append(f"bit {bit} {tie_master} and {partner_master}")
            continue
        if tie_place is None or partner_place is None:
            faults.append(f"bit {bit} unplaced")
            continue
        distance = ((tie_place[0] - partner_place[0]) ** 2 + (tie_place[1] - partner_place[1]) ** 2) ** 0.5
        distances.append(distance)
        if tie_place[1] != partner_place[1] or distance > 4.0:
            faults.append(f"bit {bit} {distance:.2f} um apart")
    report.check(not faults, "version bits beside their partners",
                 "; ".join(faults) if faults else "distances " + " ".join(f"{d:.2f}" for d in distances) + " um")


def clock_root(design, driver_of, net):
    """The clock net above the buffers, inverters and clock gates of a tree: the same for every leaf of one clock."""
    seen = set()
    while net in driver_of and net not in seen:
        seen.add(net)
        inst, _ = driver_of[net]
        cell = design.components[inst][0]
        if cell.startswith(CLOCK_GATES):
            net = net_of(design, inst, "CLK")
        elif cell.startswith(BUFFERS):
            net = net_of(design, inst, "A")
        else:
            break
    return net


def first_stage(design, loads, flop):
    driver_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if pin in ("Q", "X", "Y", "L_HI", "L_LO", "GCLK"):
                driver_of[net] = (inst, pin)
    clock = clock_root(design, driver_of, net_of(design, flop, "CLK"))
    net = net_of(design, flop, "D")
    while net in driver_of:
        inst, pin = driver_of[net]
        cell = design.components[inst][0]
        if cell.startswith("sg13g2_tie"):
            return True
        if cell.startswith(BUFFERS):
            net = net_of(design, inst, "A")
            continue
        if cell.startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp")):
            return clock_root(design, driver_of, net_of(design, inst, "CLK")) != clock
        return False
    return False


def check_layers(settings, report):
    top = settings["limits"].get("routing", {}).get("top_layer", "TopMetal2")
    report.check(settings.get("MIN_ROUTING_LAYER") == "Metal2", "lowest routing layer Metal2",
                 settings.get("MIN_ROUTING_LAYER", "unset"))
    report.check(settings.get("MAX_ROUTING_LAYER") == top, f"highest routing layer {top}",
                 settings.get("MAX_ROUTING_LAYER", "unset"))
    report.check(settings.get("MACRO_PLACE_HALO", "").split() == ["20", "20"], "macro halo 20 um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", action="append", help="make file of settings; the flow's, then the level's")
    parser.add_argument("--limits", default="signoff/corr_chip.limits.toml")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--routed", action="store_true", help="the DEF is the routed layout, not the placed one")
    parser.add_argument("--spares", help="the spare cells that the flow inserted, one a line: name, cell, x, y")
    parser.add_argument("--taken", help="the spare cells that a metal-only change took, one a line: name, cell")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.config or ["flow/config.mk", "flow/levels/corr_chip.mk"], args.limits)
    settings["stage"] = "routed" if args.routed else "placed"
    design = Design(args.def_path)
    lef_sizes = read_lef_sizes(args.lef)
    core_box = check_outline(design, settings, report)
    boxes = check_macros(design, settings, core_box, report)
    check_cells(design, settings, boxes, core_box, lef_sizes, report)
    check_pads(design, core_box, report)
    check_supply_straps(design, report)
    check_chains(design, report)
    if args.spares:
        check_spares(design, settings, args.spares, lef_sizes, report, args.taken)
        check_version_pairs(design, report)
    check_layers(settings, report)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
