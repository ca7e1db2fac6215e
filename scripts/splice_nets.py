#!/usr/bin/env python3
"""Takes the wiring of the changed nets from the DEF of the scratch routing session into the patched DEF."""

import argparse
import re
import sys


def split_nets(text, path):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"splice_nets: no NETS section in {path}")
    entries = {}
    order = []
    current = []
    for line in text[start.end():end.start()].splitlines(keepends=True):
        if not current and not re.match(r"\s*- ", line):
            sys.exit(f"splice_nets: {path}: unexpected line in NETS: {line.strip()}")
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            entries[name] = "".join(current)
            order.append(name)
            current = []
    if current:
        sys.exit(f"splice_nets: {path}: the last net has no end")
    return start.end(), end.start(), order, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="patched DEF, the changed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    text = open(arguments.into).read()
    begin, end, order, entries = split_nets(text, arguments.into)
    _, _, _, routed = split_nets(open(arguments.routed).read(), arguments.routed)

    def connections(entry):
        return sorted(re.findall(r"\( (\S+ \S+) \)", entry.split("+")[0]))

    wired = 0
    for name in names:
        if name not in entries or name not in routed:
            sys.exit(f"splice_nets: net {name} is missing from a DEF")
        if "ROUTED" in entries[name]:
            sys.exit(f"splice_nets: net {name} has wires in the patched DEF already")
        if connections(entries[name]) != connections(routed[name]):
            sys.exit(f"splice_nets: net {name} joins other pins in the two DEFs")
        pins = len(connections(routed[name]))
        if pins > 1 and "ROUTED" not in routed[name]:
            sys.exit(f"splice_nets: net {name} has {pins} pins and no wires")
        wired += "ROUTED" in routed[name]
        entries[name] = routed[name]

    others = [name for name in routed if name not in names and "ROUTED" in routed[name]]
    if others:
        sys.exit(f"splice_nets: the scratch session routed nets off the list: {' '.join(others[:5])}")

    body = "".join(entries[name] for name in order)
    open(arguments.out, "w").write(text[:begin] + body + text[end:])
    print(f"splice_nets: {len(names)} changed nets, {wired} with wires, taken into {arguments.out}")


if __name__ == "__main__":
    main()
