#!/usr/bin/env python3
"""Workload power of a signed-off layout by unit and by class, and the enabled fraction of each clock gate.

Given two runs, the tables set them side by side with the change from the first to the second.
"""

import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE_MW = 0.05
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "pad_power_mw"]

# units of the core, by hierarchy
UNITS = [
    ("accumulator strips", r"u_core\.g_strip\["),
    ("adder trees", r"u_core\.g_tree\["),
    ("pre-sum bank", r"u_core\.u_presum_bank\."),
    ("epoch dump and metric unit", r"u_core\.u_dump\."),
    ("channel state", r"u_core\.u_state\."),
    ("sample buffer", r"u_core\.u_sbuf\."),
    ("sequencer", r"u_core\.u_sequencer\."),
    ("NCOs and C/A generator", r"u_core\.(u_code_nco|u_carrier_nco|u_ca_code_gen)\."),
    ("wipe-off lanes, tap select and strobe", r"u_core\.(g_wipeoff\[|u_tap_select\.|u_strobe_gen\.|u_datapath_gate\.)"),
    ("time-mark capture", r"u_core\.u_mark\."),
    ("configuration registers", r"u_core\.u_config\."),
    ("ring port", r"u_core\.u_ring\."),
    ("result framer", r"u_core\.u_framer\."),
    ("JTAG TAP", r"u_core\.u_tap\."),
    ("BIST collars and controller", r"u_core\.(u_mbist\.|g_\w*collar\[|u_\w*collar\.|u_collar_gate\.)"),
    ("clock muxes and reset synchronizers", r"u_core\.u_\w+_(clock_mux|reset_sync)\."),
    ("pad ring", r"u_pads\.|IO_(BOND|FILL|CORNER)_"),
]

# cells that the layout adds without hierarchy
LAYOUT_GROUPS = [
    ("clock tree", r"(clkbuf_|mark_clock_delay_)"),
    ("scan enable and reset trees", r"(scan_enable_tree|reset_tree)_\d+$"),
    # the routed ECO's delay cells (eco_delay_N) pad removal and hold like the repair's hold buffers
    ("hold buffers", r"(hold|eco_delay_)\d+$"),
    ("layout buffers", r"(rebuffer|fanout|load_slew|max_cap|input|output|wire|clock_data_buffer_|clock_data_delay_)\d+$"),
    ("spare cells", r"spare_\d+_"),
    ("scan lockup latches", r"scan_lockup_(tie_)?\d+$"),
    ("fill and antenna", r"(FILLER|ANTENNA|DECAP|TAP|PHY)_"),
]

GROUPS = [(name, re.compile(pattern)) for name, pattern in UNITS + LAYOUT_GROUPS]
ORDER = [name for name, _ in GROUPS]

# Synthesis flattens the logic between registers and names its cells _N_ (copies made in the layout _N__M, logic that
# the routed repair maps anew remapN), so these are placed by their connections instead.
SYNTHESIZED = re.compile(r"(_\d+_(_\d+)?|^remap\d+)$")
PASSING = {"clock tree", "scan enable and reset trees", "hold buffers", "layout buffers"}

# classes
CLASSES = ["clock tree", "clock gates", "registers", "logic", "macros", "pads"]
MACRO = re.compile(r"RM_IHPSG13_")
PAD = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)$|bondpad_")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])\w*$")
CELL = re.compile(r"sg13g2_\w+$")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf_|inv_|dlygate)")
CLOCK_MUX = re.compile(r"sg13g2_mux2_")
TIE = re.compile(r"sg13g2_tie")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
REGISTER_CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
MACRO_CLOCK_PINS = {"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}

# The forwarded result clock leaves through its pad, so the buffers that drive that pad are clock tree too.
CLOCK_OUTPUTS = ["res_clk"]


class Fail(Exception):
    pass


# inputs

def read_table(path):
    if not path.is_file():
        raise Fail(f"the power table {path} is missing")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Fail(f"{path} does not begin with the columns {' '.join(COLUMNS)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                watts = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in watts):
                    raise ValueError
            except ValueError:
                raise Fail(f"{path}:{number} does not parse: {line.strip()[:120]}")
            if fields[0] in rows:
                raise Fail(f"{path}:{number} repeats the instance {fields[0]}")
            rows[fields[0]] = (fields[1], *watts)
    if not rows:
        raise Fail(f"{path} holds no instance")
    return rows


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not path.is_file():
        raise Fail(f"the activity file {path} is missing")
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                activity[match[1].replace("\\[", "[").replace("\\]", "]")] = (float(match[2]), float(match[3]))
            except ValueError:
                raise Fail(f"{path}:{number} does not parse: {line.strip()[:120]}")
    if not activity:
        raise Fail(f"{path} sets no activity")
    return activity


def read_figures(path):
    if not path.is_file():
        raise Fail(f"the sign-off report {path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Fail(f"{path} does not parse: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Fail(f"{path} holds no figures")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Fail(f"{path} has no figure {name} (verdict {report.get('verdict')})")
    return report.get("verdict", "?"), {name: float(figures[name]) for name in FIGURES}


STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)")


class Netlist:
    """Cells, pins and nets of a flat gate-level Verilog netlist."""

    def __init__(self, path):
        if not path.is_file():
            raise Fail(f"the netlist {path} is missing")
        self.cells = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        text = path.read_text()
        for cell, name, connections in STATEMENT.findall(text):
            if cell == "module":
                continue
            name = name.lstrip("\\")
            self.cells[name] = cell
            for pin, expression in CONNECTION.findall(connections):
                nets = [net.strip().lstrip("\\") for net in expression.strip("{}").split(",") if net.strip()]
                self.pins[name][pin] = nets
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))
        if not self.cells:
            raise Fail(f"{path} holds no cell")

    def fanout(self, name):
        return [load for pin, nets in self.pins[name].items() if pin in OUTPUT_PINS
                for net in nets for load, _ in self.loads[net]]

    def fanin(self, name):
        return [self.driver[net] for pin, nets in self.pins[name].items() if pin not in OUTPUT_PINS
                for net in nets if net in self.driver]


# units

def best(votes):
    if not votes:
        return None
    return max(votes, key=lambda unit: (votes[unit], -ORDER.index(unit)))


def vote(open_cells, neighbours, units):
    """Give each open cell the unit that most of its neighbours belong to; an open neighbour counts with its own."""
    chosen = {}
    entered = set()
    for start in sorted(open_cells):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in chosen:
                stack.pop()
                continue
            if name not in entered:
                entered.add(name)
                stack.extend(other for other in neighbours(name) if other in open_cells and other not in entered)
                continue
            stack.pop()
            votes = Counter()
            for other in neighbours(name):
                unit = chosen.get(other) if other in open_cells else units.get(other)
                if unit:
                    votes[unit] += 1
            chosen[name] = best(votes)
    return chosen


def place_units(rows, netlist):
    units = {}
    synthesized = set()
    for name in rows:
        unit = next((unit for unit, pattern in GROUPS if pattern.match(name)), None)
        if unit:
            units[name] = unit
        elif SYNTHESIZED.fullmatch(name):
            synthesized.add(name)
        else:
            raise Fail(f"no rule places the instance {name} ({rows[name][0]}) in a unit")
    if lost := sorted(synthesized - netlist.cells.keys()):
        raise Fail(f"the synthesized cell {lost[0]} is not in the netlist, so it cannot be placed in a unit")

    # A synthesized cell belongs to the unit that most of its loads belong to, looking through other synthesized
    # cells and the layout's buffers. A cell whose loads lead nowhere takes the unit of its drivers.
    passing = {name for name, unit in units.items() if unit in PASSING and name in netlist.cells}
    forward = vote(synthesized | passing, netlist.fanout, units)
    backward = vote(synthesized | passing, netlist.fanin, units)
    for name in sorted(synthesized):
        unit = forward[name] or backward[name]
        if not unit:
            raise Fail(f"no rule places the instance {name} ({rows[name][0]}) in a unit: it neither drives nor is "
                       f"driven by a placed cell")
        units[name] = unit
    return units


# classes

def clock_tree(netlist):
    """Buffers, inverters and clock muxes found from the clock pins back to the clock ports or register outputs."""
    sinks = []
    for name, cell in netlist.cells.items():
        if REGISTER.match(cell) or GATE.match(cell):
            clock_pins = REGISTER_CLOCK_PINS if REGISTER.match(cell) else {"CLK"}
        elif MACRO.match(cell):
            clock_pins = MACRO_CLOCK_PINS
        else:
            continue
        sinks += [net for pin, nets in netlist.pins[name].items() if pin in clock_pins for net in nets]
    for port in CLOCK_OUTPUTS:
        pads = [name for name, _ in netlist.loads[port] if PAD.match(netlist.cells[name])]
        if not pads:
            raise Fail(f"no pad drives the clock output {port}")
        sinks += [net for pad in pads for net in netlist.pins[pad].get("c2p", [])]

    tree = set()
    seen = set()
    while sinks:
        net = sinks.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        name = netlist.driver[net]
        cell = netlist.cells[name]
        if CLOCK_BUFFER.match(cell):
            tree.add(name)
            sinks += netlist.pins[name]["A"]
        elif CLOCK_MUX.match(cell):
            tree.add(name)
            sinks += netlist.pins[name]["A0"] + netlist.pins[name]["A1"]
        elif GATE.match(cell):
            sinks += netlist.pins[name]["CLK"]
        elif not (REGISTER.match(cell) or PAD.match(cell) or TIE.match(cell)):
            raise Fail(f"the clock net {net} is driven by {name} ({cell}), neither a buffer, a clock mux, "
                       f"a clock gate, a register, a tie nor a pad")
    return tree


def class_of(name, cell, tree):
    if MACRO.match(cell):
        return "macros"
    if PAD.match(cell):
        return "pads"
    if GATE.match(cell):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if name in tree:
        return "clock tree"
    if CELL.match(cell):
        return "logic"
    raise Fail(f"no rule gives a class to the cell {cell} of {name}")


# one run

def gate_fractions(rows, activity):
    gates = {}
    for name, row in rows.items():
        if not GATE.match(row[0]):
            continue
        missing = [pin for pin in ("CLK", "GCLK", "GATE") if f"{name}.{pin}" not in activity]
        if missing:
            raise Fail(f"the clock gate {name} has no activity for {', '.join(missing)}")
        clock, gated, enable = (activity[f"{name}.{pin}"] for pin in ("CLK", "GCLK", "GATE"))
        if clock[0] <= 0:
            raise Fail(f"the clock of the clock gate {name} does not toggle in the workload")
        gates[name] = (gated[0] / clock[0], enable[1], row[4] * 1e3)
    return gates


def sums(rows, key_of):
    """Internal, switching, leakage and total mW of each key."""
    parts = defaultdict(lambda: [[], [], [], []])
    for name, row in rows.items():
        key = key_of(name)
        for index in range(4):
            parts[key][index].append(row[index + 1])
    return {key: [math.fsum(values) * 1e3 for values in columns] for key, columns in parts.items()}


def study(folder):
    folder = Path(folder)
    rows = read_table(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    verdict, figures = read_figures(folder / "report.json")
    netlist = Netlist(folder / "layout" / "final.v")
    if extra := sorted(netlist.cells.keys() - rows.keys()):
        raise Fail(f"the netlist's cell {extra[0]} is not in the power table; are both from the same run?")

    units = place_units(rows, netlist)
    tree = clock_tree(netlist) | {name for name, unit in units.items() if unit == "clock tree"}
    classes = {name: class_of(name, row[0], tree) for name, row in rows.items()}

    total = math.fsum(row[4] for row in rows.values()) * 1e3
    by_class = sums(rows, classes.get)
    by_unit = sums(rows, units.get)
    registers = sums({name: row for name, row in rows.items() if classes[name] == "registers"}, units.get)
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise Fail(f"{folder}: the table's instances add up to {total:.3f} mW, and sign-off reports "
                   f"{figures['power_mw']:.3f} mW")
    for name, table in (("class", by_class), ("unit", by_unit)):
        if abs(math.fsum(parts[3] for parts in table.values()) - total) > 1e-9:
            raise Fail(f"{folder}: the {name} sums do not add up to the total {total:.3f} mW")
    return {"folder": folder, "verdict": verdict, "figures": figures, "total": total, "count": len(rows),
            "units": by_unit, "classes": by_class, "registers": registers, "gates": gate_fractions(rows, activity),
            "tree": len(tree)}


# output

def ordered(keys, order):
    return [key for key in order if key in keys] + sorted(set(keys) - set(order))


def decimals(value, places):
    return f"{round(value, places) + 0.0:.{places}f}"


def with_change(values):
    return values + [values[1] - values[0]] if len(values) == 2 else values


def power_tables(sides, names):
    header = names + (["difference"] if len(sides) == 2 else [])
    tables = []
    for field, title, label, order in (("units", "Power by unit (mW)", "Unit", ORDER),
                                       ("classes", "Power by class (mW)", "Class", CLASSES),
                                       ("registers", "Register power by unit (mW)", "Unit", ORDER)):
        keys = ordered(set().union(*(side[field] for side in sides)), order)
        rows = []
        for key in keys + ["total"]:
            if key == "total":
                values = [math.fsum(parts[3] for parts in side[field].values()) for side in sides]
            else:
                values = [side[field][key][3] if key in side[field] else 0.0 for side in sides]
            rows.append((key, [decimals(value, 2) for value in with_change(values)]))
        tables.append((title, label, header, rows))
    rows = [(name, [decimals(value, 2) for value in with_change([side["figures"][name] for side in sides])])
            for name in FIGURES]
    tables.append(("Sign-off figures (mW)", "Figure", header, rows))
    return tables


def gate_table(sides, names):
    header = [f"enabled {name}" for name in names] + [f"GATE high {name}" for name in names]
    rows = []
    for gate in sorted(set().union(*(side["gates"] for side in sides))):
        found = [side["gates"].get(gate) for side in sides]
        rows.append((gate, [decimals(entry[0], 3) if entry else "-" for entry in found] +
                     [decimals(entry[1], 3) if entry else "-" for entry in found]))
    return "Clock gates: enabled fraction (GCLK over CLK toggles) and GATE high probability", "Gate", header, rows


def text_table(title, label, header, rows):
    widths = [max([len(label)] + [len(key) for key, _ in rows])] + \
             [max([len(name)] + [len(values[index]) for _, values in rows]) for index, name in enumerate(header)]
    lines = [title, f"{label:{widths[0]}}" + "".join(f"  {name:>{width}}" for name, width in zip(header, widths[1:]))]
    lines += [f"{key:{widths[0]}}" + "".join(f"  {value:>{width}}" for value, width in zip(values, widths[1:]))
              for key, values in rows]
    return "\n".join(lines) + "\n"


def rst_table(title, label, header, rows):
    cells = [[label, *header]] + [[key, *values] for key, values in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(cells[0]))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = ["   " + "  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in cells]
    return "\n".join([f".. table:: {title}", "", rule, lines[0], rule, *lines[1:], rule]) + "\n"


def write_csv(path, sides, names):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["side", "table", "key", "mw", "internal_mw", "switching_mw", "leakage_mw", "enabled",
                         "gate_high"])
        for side, name in zip(sides, names):
            for field, order in (("units", ORDER), ("classes", CLASSES), ("registers", ORDER)):
                for key in ordered(side[field], order):
                    parts = side[field][key]
                    values = [decimals(value, 2) for value in parts[3:] + parts[:3]]
                    writer.writerow([name, field, key, *values, "", ""])
            for figure in FIGURES:
                writer.writerow([name, "figures", figure, decimals(side["figures"][figure], 2), "", "", "", "", ""])
            for gate, (enabled, probability, milliwatts) in sorted(side["gates"].items()):
                writer.writerow([name, "gates", gate, decimals(milliwatts, 2), "", "", "", decimals(enabled, 3),
                                 decimals(probability, 3)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-run", required=True, help="a sign-off run folder")
    parser.add_argument("--after-run", help="a second run folder, compared with the first")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    parser.add_argument("--csv", help="write every figure to this CSV file")
    parser.add_argument("--rst", help="write the tables as reStructuredText to this file")
    args = parser.parse_args()

    names = [args.before_name] + ([args.after_name] if args.after_run else [])
    try:
        sides = [study(args.before_run)] + ([study(args.after_run)] if args.after_run else [])
    except Fail as error:
        print(f"FAIL: {error}")
        return 1
    except OSError as error:
        print(f"FAIL: an input could not be read ({error})")
        return 1

    tables = power_tables(sides, names) + [table for table in [gate_table(sides, names)] if table[3]]
    for side, name in zip(sides, names):
        print(f"{name}: {side['folder']}, verdict {side['verdict']}, {side['count']} instances, "
              f"{side['tree']} clock tree cells, {len(side['gates'])} clock gates")
    for table in tables:
        print()
        print(text_table(*table), end="")

    if args.csv:
        write_csv(args.csv, sides, names)
    if args.rst:
        with open(args.rst, "w") as stream:
            stream.write(".. Generated by scripts/power_report.py from the sign-off runs' power tables.\n\n")
            stream.write("\n".join(rst_table(*table) for table in tables))
    print()
    print("PASS: " + "; ".join(f"{name} {side['total']:.2f} mW, sign-off {side['figures']['power_mw']:.2f} mW"
                               for side, name in zip(sides, names)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
