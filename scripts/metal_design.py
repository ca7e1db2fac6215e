#!/usr/bin/env python3
"""Writes the design file of a patched copy (release 2.2's, release 3.0's): the earlier design file with its RTL,
bench, cases and model taken from the copy, and the copy's new files listed ahead of the first file that
instantiates their module."""

import argparse
import json
import pathlib
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of release 2.1")
    parser.add_argument("--from-src", action="append", required=True,
                        help="a patched copy that the design file names (at 2.2, 2.1's for the RTL and 1.1's for the bench)")
    parser.add_argument("--src", required=True, help="the new patched copy")
    parser.add_argument("--new", action="append", default=[], help="a file that the patches add, within the copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    olds = [old.rstrip("/") + "/" for old in arguments.from_src]
    src = pathlib.Path(arguments.src)
    design = json.load(open(arguments.design))

    def moved(path):
        for old in olds:
            if path.startswith(old):
                copied = src / path[len(old):]
                if not copied.exists():
                    raise SystemExit(f"metal_design: {copied} is missing from the patched copy")
                return str(copied)
        raise SystemExit(f"metal_design: {path} is in none of {' '.join(olds)}")

    files = [moved(path) for path in design["files"]]
    for new in arguments.new:
        added = src / new
        if not added.exists():
            raise SystemExit(f"metal_design: {added} is missing from the patched copy")
        module = re.search(r"^module\s+(\w+)", added.read_text(), re.M)
        if not module:
            raise SystemExit(f"metal_design: {added} declares no module")
        users = [index for index, path in enumerate(files)
                 if re.search(rf"^\s*{module.group(1)}\b", pathlib.Path(path).read_text(), re.M)]
        if not users:
            raise SystemExit(f"metal_design: no file instantiates {module.group(1)}")
        files.insert(users[0], str(added))

    design["files"] = files
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
