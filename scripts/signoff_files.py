#!/usr/bin/env python3
"""Print one entry of a sign-off configuration, with its variables expanded: a [files] entry (synth, def, gds),
the limits file that it includes (include), or the RTL files of its design file (rtl)."""

import json
import os
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        print("usage: signoff_files.py CONFIG ENTRY", file=sys.stderr)
        return 1
    path, entry = sys.argv[1:]
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"signoff_files: cannot read {path}: {error}", file=sys.stderr)
        return 1

    if entry == "rtl":
        design = os.path.expandvars(config.get("design", ""))
        try:
            values = json.load(open(design))["files"]
        except (OSError, ValueError, KeyError) as error:
            print(f"signoff_files: no RTL files in the design file '{design}' of {path}: {error}", file=sys.stderr)
            return 1
    elif entry == "include":
        values = config.get("include", [])
        values = [values] if isinstance(values, str) else values
    else:
        values = [config.get("files", {}).get(entry, "")]

    values = [os.path.expandvars(value) for value in values if value]
    if not values:
        print(f"signoff_files: {path} has no {entry} entry", file=sys.stderr)
        return 1
    print(" ".join(values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
