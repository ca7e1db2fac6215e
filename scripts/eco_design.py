#!/usr/bin/env python3
"""Writes the design file of the patched copy: design.json with its RTL, bench, model and case paths taken from the
copy in the build folder, where the change's patches were applied."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design file of release 1.0")
    parser.add_argument("--src", required=True, help="patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    src = arguments.src.rstrip("/")
    design = json.load(open(arguments.design))

    def moved(path):
        copied = pathlib.Path(src) / path
        if not copied.exists():
            raise SystemExit(f"eco_design: {copied} is missing from the patched copy")
        return str(copied)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    pathlib.Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
