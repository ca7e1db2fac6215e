#!/usr/bin/env python3
"""Writes the design file of release 2.1's copy: release 1.1's design file with its RTL taken from the copy, and the
copy's new files listed ahead of the first file that instantiates their module. Bench, model and cases stay 1.1's."""

import argparse
import json
import pathlib
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of release 1.1")
    parser.add_argument("--from-src", required=True, help="1.1's patched copy, as its design file names it")
    parser.add_argument("--src", required=True, help="2.1's patched copy")
    parser.add_argument("--new", action="append", default=[], help="a file that the patches add, within the copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    old = arguments.from_src.rstrip("/") + "/"
    src = pathlib.Path(arguments.src)
    design = json.load(open(arguments.design))

    files = []
    for path in design["files"]:
        if not path.startswith(old):
            raise SystemExit(f"mask_design: {path} is not in {old}")
        copied = src / path[len(old):]
        if not copied.exists():
            raise SystemExit(f"mask_design: {copied} is missing from the patched copy")
        files.append(str(copied))

    for new in arguments.new:
        added = src / new
        if not added.exists():
            raise SystemExit(f"mask_design: {added} is missing from the patched copy")
        module = re.search(r"^module\s+(\w+)", added.read_text(), re.M)
        if not module:
            raise SystemExit(f"mask_design: {added} declares no module")
        users = [i for i, path in enumerate(files)
                 if re.search(rf"^\s*{module.group(1)}\b", pathlib.Path(path).read_text(), re.M)]
        if not users:
            raise SystemExit(f"mask_design: no file instantiates {module.group(1)}")
        files.insert(users[0], str(added))

    design["files"] = files
    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
