#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of two scan flops swapped, so that a scan shift check must fail."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(", re.M)
SCAN_INPUT = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("broken", type=Path)
    parser.add_argument("--skip", type=int, default=10, help="scan flops between the two, in netlist order")
    args = parser.parse_args()

    text = args.netlist.read_text()
    flops = []
    for found in SCAN_FLOP.finditer(text):
        end = text.index(";", found.end())
        pin = SCAN_INPUT.search(text, found.end(), end)
        if pin:
            flops.append((found.group(2), pin.start(1), pin.end(1), pin.group(1)))
    if len(flops) <= args.skip:
        print(f"{args.netlist} has {len(flops)} scan flops with a scan input, too few to swap two")
        return 1

    first = flops[0]
    second = next((flop for flop in flops[args.skip:] if flop[3].strip() != first[3].strip()), None)
    if second is None:
        print(f"{args.netlist}: no second scan flop with another scan input")
        return 1

    # The later one is replaced first, so that the earlier offsets still hold.
    text = text[:second[1]] + first[3] + text[second[2]:]
    text = text[:first[1]] + second[3] + text[first[2]:]
    args.broken.parent.mkdir(parents=True, exist_ok=True)
    args.broken.write_text(text)
    print(f"swapped the scan inputs of {first[0]} ({first[3].strip()}) and {second[0]} ({second[3].strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
