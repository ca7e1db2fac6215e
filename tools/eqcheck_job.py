#!/usr/bin/env python3
"""Writes the reference, a netlist copy and the job of an eqcheck run into one real folder."""

import argparse
import os
import re
import shutil
import subprocess
import sys

CLOCKS = ["core_clk", "adc_clk", "ring_clk", "tck"]
SCAN_OUTPUTS = ["scan_out"]
SCAN_ENABLE = "scan_en"


PAD = re.compile(r"sg13g2_IOPad\w+\s+\S+\s*\(.*?\);", flags=re.S)
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp\w*\s+\S+\s*\(.*?\);", flags=re.S)


def hold_scan_enables(text):
    """The checker takes pads for boxes, so a constant on the scan_en port would not reach the inserted
    scan flops: their enables are held low instead. The RTL's own readers of scan_en stay as they are."""
    held = []

    def hold(match):
        held.append(None)
        return re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", match.group(0))

    text = SCAN_FLOP.sub(hold, text)
    if not held:
        raise SystemExit("no scan flop found")
    return text


def tie_scan_outputs(text):
    """The RTL ties scan_out low until the chains are stitched, so the netlist's scan_out pads get that 0."""
    tied = []

    def tie(match):
        body = match.group(0)
        if any(re.search(rf"\.pad\(\s*{port}\[\d+\]\s*\)", body) for port in SCAN_OUTPUTS):
            tied.append(body)
            return re.sub(r"\.c2p\([^)]*\)", ".c2p(1'b0)", body)
        return body

    text = PAD.sub(tie, text)
    if not tied:
        raise SystemExit("no scan_out pad found")
    return text


def rewrite(source, target, *edits):
    text = open(source).read()
    for edit in edits:
        text = edit(text)
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--wall", default="1200")
    parser.add_argument("--before-scan", action="store_true",
                        help="a netlist from before scan insertion, whose scan ports are still the RTL's")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    os.makedirs(args.folder, exist_ok=True)
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    libs = args.libs.split()

    reference = [args.gatesyn, "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "findings.txt"), "--threads", args.threads]
    for lib in libs:
        reference += ["--lib", lib]
    reference += args.rtl.split()
    result = subprocess.run(reference, capture_output=True, text=True)
    open(os.path.join(folder, "ref.log"), "w").write(result.stdout + result.stderr)
    if result.returncode:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return result.returncode

    edits = [] if args.before_scan else [tie_scan_outputs, hold_scan_enables]
    rewrite(args.netlist, os.path.join(inputs, "net.v"), *edits)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    boxes = "in/ref.v.boxes"
    job = [
        f"input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(repr(lib) for lib in libs)}]",
        "mode: settled",
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in CLOCKS)}]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
    ]
    open(os.path.join(folder, "job.yaml"), "w").write("\n".join(job) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
