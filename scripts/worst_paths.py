#!/usr/bin/env python3
"""Worst setup and hold paths of each mode from the sign-off command's timing reports, for the run record."""
import argparse
import pathlib
import re
import sys

PIN = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def paths(report):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"FAIL: no path in {report}")
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split(" (")[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        slack_line = next((line for line in lines if "slack (" in line), None)
        if end_line is None or slack_line is None:
            sys.exit(f"FAIL: unparsed path from {start} in {report}")
        end = end_line.split("Endpoint: ")[1].split(" (")[0]
        check = next((line.strip(" ()") for line in lines[1:4] if "check against" in line), "")
        slack = float(slack_line.split()[0])

        # launch half up to the data arrival, capture half after it
        arrival_index = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        launch = [PIN.match(line) for line in lines[:arrival_index]]
        launch = [match for match in launch if match]
        capture = [PIN.match(line) for line in lines[arrival_index + 1:]]
        capture = [match for match in capture if match]
        clock_pins = [i for i, match in enumerate(launch) if match.group(4).endswith("/CLK")]
        data = launch[clock_pins[-1] + 1:] if clock_pins else launch
        launch_latency = float(launch[clock_pins[-1]].group(3)) if clock_pins else None
        capture_clock = [match for match in capture if "/CLK" in match.group(4) or "/B_CLK" in match.group(4)
                         or "/A_CLK" in match.group(4)]
        capture_latency = float(capture_clock[-1].group(3)) if capture_clock else None
        stages = [(float(match.group(2)), match.group(4), match.group(5)) for match in data]
        yield {
            "start": start, "end": end, "check": check, "slack": slack, "stages": stages,
            "launch_clock_at": launch_latency, "capture_clock_at": capture_latency,
        }


def describe(path):
    stages = path["stages"]
    cells = len(stages)
    total = sum(delay for delay, _, _ in stages)
    worst = max(stages, key=lambda stage: stage[0]) if stages else (0.0, "-", "-")
    text = (f"  {path['start']} -> {path['end']}  slack {path['slack']:.3f} ns  ({path['check']})\n"
            f"    data path {total:.3f} ns through {cells} cells; largest step {worst[0]:.3f} ns at {worst[1]} ({worst[2]})")
    if path["launch_clock_at"] is not None and path["capture_clock_at"] is not None:
        text += f"\n    clock pins at {path['launch_clock_at']:.3f} (launch) and {path['capture_clock_at']:.3f} (capture)"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path, help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    arguments = parser.parse_args()

    modes = sorted(folder for folder in arguments.timing.iterdir() if folder.is_dir())
    if not modes:
        sys.exit(f"FAIL: no mode in {arguments.timing}")
    for mode in modes:
        for kind in ("setup", "hold"):
            found = []
            for corner in sorted(mode.iterdir()):
                report = corner / f"{kind}.rpt"
                if not report.is_file():
                    sys.exit(f"FAIL: {report} is missing")
                found += [(corner.name, path) for path in paths(report)]
            found.sort(key=lambda item: item[1]["slack"])
            binding = found[0][0]
            print(f"{mode.name} {kind}, binding corner {binding}")
            for corner, path in [item for item in found if item[0] == binding][:arguments.count]:
                print(describe(path))
            print()


if __name__ == "__main__":
    main()
