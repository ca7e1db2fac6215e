#!/usr/bin/env python3
"""A copy of a sign-off run's power inputs with one fault in its power table, for scripts/power_report.py."""

import argparse
import shutil
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("run", type=Path, help="a finished sign-off run folder")
parser.add_argument("out", type=Path, help="the folder to write, replaced if it exists")
parser.add_argument("fault", choices=["stray", "total"],
                    help="stray: one more instance that no rule places; total: 0.1 mW more than sign-off's figure")
args = parser.parse_args()

shutil.rmtree(args.out, ignore_errors=True)
for part in ("report.json", "activity/activity.tcl", "layout/final.v"):
    (args.out / part).parent.mkdir(parents=True, exist_ok=True)
    (args.out / part).symlink_to((args.run / part).resolve())

lines = (args.run / "power" / "instances.tsv").read_text().splitlines()
if args.fault == "stray":
    lines.append("\t".join(["stray_buffer_1", "sg13g2_buf_1", "1e-9", "0.0", "0.0", "1e-9"]))
else:
    fields = lines[1].split("\t")
    fields[2] = repr(float(fields[2]) + 1e-4)
    fields[5] = repr(float(fields[5]) + 1e-4)
    lines[1] = "\t".join(fields)
(args.out / "power").mkdir()
(args.out / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
