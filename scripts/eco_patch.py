#!/usr/bin/env python3
"""Turns the synthesized release 1.1 patch into edits of the 1.0 design: a Tcl list of the cells to add, with each
pin's net, for the layout's ECO stage, and optionally the 1.0 synthesized netlist with the patch spliced in, for an
equivalence proof before the layout is touched."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def parse_netlist(path, top):
    text = Path(path).read_text()
    found = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not found:
        fail(f"no module {top} in {path}")
    body = found.group(2)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which the edits do not carry")
    ports = {}
    for kind, msb, lsb, name in PORT.findall(body):
        width = int(msb) - int(lsb) + 1 if msb else 0
        ports[name] = (kind, width)
    cells = []
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout"):
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(connections)}
        cells.append((cell, clean(name), pins))
    return ports, cells


def read_bindings(path):
    bindings = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) == 2:
            bindings[words[0]] = (words[1], None, False)
        elif len(words) in (3, 4) and words[3:] in ([], ["inverted"]):
            bindings[words[0]] = (words[1], words[2], len(words) == 4)
        else:
            fail(f"{path}: cannot read '{line}'")
    return bindings


def port_bits(ports, bindings):
    """Each port bit as (net name in the patch, kind, register or tree, pin)."""
    bits = []
    for name, (kind, width) in ports.items():
        if name not in bindings:
            fail(f"port {name} of the patch has no binding")
        target, pin, _ = bindings[name]
        for index in range(width) if width else [None]:
            net = name if index is None else f"{name}[{index}]"
            register = target if index is None else f"{target}[{index}]"
            bits.append((net, kind, register if pin else target, pin))
    return bits


def check_polarity(netlist_text, bindings):
    """A register that resets to 1 is built from a flop that resets to 0 and holds the complement, so a port on
    its output must be marked inverted, and only then."""
    for name, (register, pin, inverted) in bindings.items():
        if pin != "Q":
            continue
        suffixes = set(re.findall(rf"\\{re.escape(register)}(?:\[\d+\])?\$(\w+)", netlist_text))
        if not suffixes:
            fail(f"no register {register} in the netlist")
        resets_high = {bool(re.search(r"_P?N1", "_" + suffix)) for suffix in suffixes}
        if resets_high != {inverted}:
            fail(f"port {name}: register {register} ({', '.join(sorted(suffixes))}) "
                 f"{'holds' if True in resets_high else 'does not hold'} its complement, "
                 f"but the port is {'' if inverted else 'not '}marked inverted")


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, ports, cells, bindings):
    bits = port_bits(ports, bindings)
    inputs = {net: (register, pin) for net, kind, register, pin in bits if kind == "input" and pin}
    trees = {net: register for net, kind, register, pin in bits if kind == "input" and not pin}
    outputs = {net: (register, pin) for net, kind, register, pin in bits if kind == "output"}
    lines = ["# Cells of the release 1.1 patch, written by scripts/eco_patch.py from its synthesized netlist", ""]
    lines.append("set eco_cells {")
    for cell, name, pins in cells:
        connections = []
        for pin, net in pins.items():
            if net.startswith("1'b") or net == "":
                fail(f"{name}.{pin} is tied to '{net}'; the patch must use tie cells")
            if net in inputs:
                register, register_pin = inputs[net]
                connections.append(f"{pin} {{register {tcl_word(register)} {register_pin}}}")
            elif net in trees:
                connections.append(f"{pin} {{tree {trees[net]}}}")
            elif net in outputs:
                register, register_pin = outputs[net]
                connections.append(f"{pin} {{replace {tcl_word(register)} {register_pin}}}")
            else:
                connections.append(f"{pin} {{new {tcl_word(net)}}}")
        lines.append(f"    {{{tcl_word(name)} {cell} {{{' '.join(connections)}}}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"{path}: {len(cells)} cells, {len(inputs)} register pins read, {len(outputs)} next states replaced")


def splice(netlist_path, out_path, ports, cells, bindings, top):
    """The 1.0 netlist with the patch: inputs on register pins read those pins' nets, and each replaced next
    state goes to its register's D pin."""
    text = Path(netlist_path).read_text()
    check_polarity(text, bindings)
    instances = {}
    for found in INSTANCE.finditer(text):
        cell, name = found.group(1), clean(found.group(2))
        if "$" in name:
            instances.setdefault(name.split("$")[0], (found, cell))
    bits = port_bits(ports, bindings)

    def pin_net(register, pin):
        if register not in instances:
            fail(f"no register {register} in {netlist_path}")
        found, _ = instances[register]
        for connection_pin, net in CONNECTION.findall(found.group(3)):
            if connection_pin == pin:
                return net.strip() + (" " if net.strip().startswith("\\") else "")
        fail(f"register {register} has no pin {pin}")

    tree_nets = {"clock": "core_clk", "reset": "rst_n", "scan_enable": "scan_en"}
    nets = {}
    replaced = {}
    for net, kind, register, pin in bits:
        if not pin:
            nets[net] = None if register not in tree_nets else register
        elif kind == "input":
            nets[net] = pin_net(register, pin)
        else:
            nets[net] = f"eco_{net.replace('[', '_').replace(']', '')}"
            replaced[(register, pin)] = nets[net]

    # the trees: the gated clock of a kit clock gate, the reset pad's and scan enable pad's nets, as 1.0 has them
    def tree_net(kind):
        for found in INSTANCE.finditer(text):
            pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(found.group(3)))
            if kind == "reset" and found.group(1).startswith("sg13g2_dfrbpq") and clean(found.group(2)).startswith(
                    "u_core.u_config.fraction_q[0]$"):
                return pins["RESET_B"] + (" " if pins["RESET_B"].startswith("\\") else "")
            if kind == "clock" and clean(found.group(2)).startswith("u_core.u_dump.u_metric.flags_q[0]$"):
                return pins["CLK"] + (" " if pins["CLK"].startswith("\\") else "")
            if kind == "scan_enable" and clean(found.group(2)) == "u_core.u_config.u_fraction_gate.u_cell":
                return pins["SCE"] + (" " if pins["SCE"].startswith("\\") else "")
        fail(f"no {kind} net found in {netlist_path}")

    for net, kind, register, pin in bits:
        if not pin:
            nets[net] = tree_net(register)

    out = []
    last = 0
    for (register, pin), net in sorted(replaced.items(), key=lambda item: instances[item[0][0]][0].start()):
        found, _ = instances[register]
        block = found.group(0)
        new_block, count = re.subn(rf"\.{pin}\([^()]*?\)", f".{pin}({net})", block)
        if count != 1:
            fail(f"cannot replace {register}.{pin}")
        out.append(text[last:found.start()])
        out.append(new_block.replace(f".{pin}({net})", f".{pin}(\\{net} )"))
        last = found.end()
    out.append(text[last:])
    patched = "".join(out)

    def new_net(net):
        return net if net.startswith("u_core") else f"eco_{net}"

    added = ["  // release 1.1 patch"]
    wires = set(net for net in replaced.values())
    for cell, name, pins in cells:
        wires.update(new_net(net) for net in pins.values() if net not in nets)
    declarations = "".join(f"  wire \\{wire} ;\n" for wire in sorted(wires))
    for cell, name, pins in cells:
        connections = []
        for pin, net in pins.items():
            if net in nets and nets[net] not in replaced.values():
                connections.append(f".{pin}({nets[net]})")
            else:
                connections.append(f".{pin}(\\{nets.get(net) or new_net(net)} )")
        added.append(f"  {cell} \\{new_net(name)}  ({', '.join(connections)});")
    end = patched.rindex("endmodule")
    patched = patched[:end] + "\n".join(added) + "\n" + patched[end:]
    first_wire = re.search(r"^  wire ", patched, re.M)
    if not first_wire:
        fail(f"no wire declaration in {netlist_path}")
    patched = patched[:first_wire.start()] + declarations + patched[first_wire.start():]
    Path(out_path).write_text(patched)
    print(f"{out_path}: {len(cells)} cells added, {len(replaced)} next states replaced")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="synthesized patch netlist")
    parser.add_argument("--top", default="floor_patch")
    parser.add_argument("--ports", required=True, help="where the patch's ports meet the 1.0 netlist")
    parser.add_argument("--tcl", help="cells for the layout's ECO stage")
    parser.add_argument("--netlist", help="1.0 synthesized netlist to splice the patch into")
    parser.add_argument("--design-top", default="corr_chip")
    parser.add_argument("--out", help="spliced netlist")
    arguments = parser.parse_args()
    ports, cells = parse_netlist(arguments.patch, arguments.top)
    bindings = read_bindings(arguments.ports)
    if arguments.tcl:
        write_tcl(arguments.tcl, ports, cells, bindings)
    if arguments.netlist:
        if not arguments.out:
            fail("--netlist needs --out")
        splice(arguments.netlist, arguments.out, ports, cells, bindings, arguments.design_top)


if __name__ == "__main__":
    main()
