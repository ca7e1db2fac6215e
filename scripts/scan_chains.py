#!/usr/bin/env python3
"""The two chain lengths from the flow's chain report, as the scan shift bench's plusargs."""

import re
import sys
from pathlib import Path

LINE = re.compile(r"scan chain (\d+): (\d+) flops(?:, (\d+) shift cycles)?")


def main():
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"{path} is missing", file=sys.stderr)
        return 1
    lengths = {}
    for found in LINE.finditer(path.read_text()):
        chain = int(found.group(1))
        lengths[chain] = int(found.group(3) or found.group(2))
    if sorted(lengths) != [0, 1] or min(lengths.values()) < 1:
        print(f"{path} does not report two chains: {lengths}", file=sys.stderr)
        return 1
    print(" ".join(f"+chain{chain}={length}" for chain, length in sorted(lengths.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
