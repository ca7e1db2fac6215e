#!/usr/bin/env python3
"""Compares the clock arrival at every sink of a metal-only change with its start level's, corner by corner."""

import argparse
import sys


def read_sinks(path):
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL: {path}:{number}: unreadable line {line.strip()!r}")
            sinks[fields[2]] = float(fields[0])
    if not sinks:
        sys.exit(f"FAIL: {path} lists no sink")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, help="NAME:START_FILE:CHANGED_FILE")
    parser.add_argument("--note-ps", type=float, default=5.0, help="changes above this are listed")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    status = 0
    for corner in arguments.corner:
        name, start_path, changed_path = corner.split(":")
        start, changed = read_sinks(start_path), read_sinks(changed_path)
        lost = sorted(set(start) - set(changed))
        added = sorted(set(changed) - set(start))
        if lost or added:
            lines.append(f"FAIL {name}: {len(lost)} sinks lost ({lost[:3]}), {len(added)} added ({added[:3]})")
            status = 1
        shifts = sorted(((changed[sink] - start[sink]) * 1000.0, sink) for sink in start if sink in changed)
        largest = max(shifts, key=lambda shift: abs(shift[0]))
        above = [(shift, sink) for shift, sink in shifts if abs(shift) > arguments.note_ps]
        lines.append(f"{name}: {len(shifts)} sinks, largest change {largest[0]:+.1f} ps at {largest[1]}, "
                     f"{len(above)} above {arguments.note_ps:g} ps")
        for shift, sink in sorted(above, key=lambda item: -abs(item[0]))[:20]:
            lines.append(f"  {shift:+.1f} ps  {sink}  ({start[sink]:.3f} to {changed[sink]:.3f} ns)")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
