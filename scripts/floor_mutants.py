#!/usr/bin/env python3
"""Build the ECO bench on each hand mutant of the metric floor and run the bench runs that must catch it."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import shutil
import signal
import subprocess
import sys


class TableError(Exception):
    pass


def read_table(path):
    mutants = []
    mutant = None
    block = None
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"

        # text of an edit, taken verbatim
        if block is not None:
            if line == "===" and block["state"] == "old":
                block["state"] = "new"
            elif line == ">>>" and block["state"] == "new":
                mutant["edits"].append((block["file"], "\n".join(block["old"]), "\n".join(block["new"])))
                block = None
            elif line in ("<<<", "===", ">>>"):
                raise TableError(f"{where}: {line} out of place")
            else:
                block[block["state"]].append(line)
            continue

        if not line.strip() or line.startswith("#"):
            continue

        heading = re.fullmatch(r"\[(\w+)\]", line)
        if heading:
            mutant = {"name": heading.group(1), "runs": [], "edits": [], "file": None}
            mutants.append(mutant)
            continue
        if mutant is None:
            raise TableError(f"{where}: text before the first mutant")

        key, _, value = line.partition(":")
        if key == "runs":
            mutant["runs"] = value.split()
        elif key == "file":
            mutant["file"] = value.strip()
        elif line == "<<<":
            if not mutant["file"]:
                raise TableError(f"{where}: an edit of {mutant['name']} names no file")
            block = {"file": mutant["file"], "state": "old", "old": [], "new": []}
        else:
            raise TableError(f"{where}: cannot read '{line}'")

    if block is not None:
        raise TableError(f"{path}: the last edit of {mutant['name']} has no end")

    names = [mutant["name"] for mutant in mutants]
    for mutant in mutants:
        if names.count(mutant["name"]) > 1 or mutant["name"] == "control":
            raise TableError(f"{path}: mutant name {mutant['name']} is taken")
        if not mutant["runs"]:
            raise TableError(f"{path}: {mutant['name']} names no run")
        if not mutant["edits"]:
            raise TableError(f"{path}: {mutant['name']} has no edit")
    return mutants


def bench_runs(bench):
    runs = {}
    for entry in bench["plusargs"]:
        words = entry.split()
        runs[",".join(word.lstrip("+") for word in words)] = words
        if len(words) == 1 and words[0].startswith("+test="):
            runs[words[0][len("+test="):]] = words
    return runs


def copy_rtl(source, folder, edits, name):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, folder / "rtl")
    for file_name, old, new in edits:
        path = folder / "rtl" / file_name
        if not path.is_file():
            raise TableError(f"{name}: no file {file_name} in {source}")
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            raise TableError(f"{name}: the text to replace occurs {count} times in {file_name}, not once:\n{old}")
        path.write_text(text.replace(old, new))


def file_list(design, rtl_source, folder, models):
    bench = design["bench"]
    lines = ["-DFUNCTIONAL"]
    for include in design.get("inc") or []:
        lines.append(f"+incdir+{include}")
    for include in bench.get("inc") or []:
        lines.append(f"+incdir+{include}")
    lines += models
    for file_name in design["files"]:
        path = pathlib.Path(file_name)
        if path.parent.resolve() == rtl_source.resolve():
            path = folder / "rtl" / path.name
        lines.append(str(path))
    lines += bench["files"]
    return lines


def call(command, log, timeout, cwd=None):
    """Run a command with its output in log, and kill its whole group at the time-out."""
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def build(folder, lines, top, verilator, threads, timeout):
    (folder / "files.f").write_text("\n".join(lines) + "\n")
    command = verilator + ["--build-jobs", str(threads), "--verilate-jobs", str(threads),
                           "--top-module", top, "-Mdir", str(folder / "obj"), "-f", str(folder / "files.f")]
    status = call(command, folder / "build.log", timeout)
    binary = folder / "obj" / f"V{top}"
    if status is None:
        return None, f"the build timed out after {timeout} s"
    if status != 0 or not binary.is_file():
        return None, f"the build ended with status {status}"
    return binary, None


def judge(log, status):
    """A run passes when it exits cleanly and the bench's last line is BENCH PASS, with no BENCH FAIL or error."""
    if status is None:
        return "time-out"
    lines = log.read_text(errors="replace").splitlines()
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if any(line.startswith("%Error") for line in lines):
        return "error"
    if status != 0:
        return f"status {status}"
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return "no BENCH PASS"
    return None


def run_all(folder, binary, run_names, runs, start, period, timeout):
    failures = {}
    for name in run_names:
        log = folder / f"run.{name}.log"
        command = [str(binary)] + start + runs[name] + [f"+period_ns={period}"]
        (folder / f"run.{name}.cmd").write_text(shlex.join(command) + "\n")
        failure = judge(log, call(command, log, timeout))
        if failure:
            failures[name] = failure
    return failures


def check_mutant(mutant, settings):
    folder = settings["out"] / mutant["name"]
    binary, problem = build(folder, file_list(settings["design"], settings["rtl"], folder, settings["models"]),
                            settings["top"], settings["verilator"], settings["build_threads"],
                            settings["build_timeout"])
    if problem:
        return {"built": False, "problem": f"{problem}, see {folder}/build.log"}
    failures = run_all(folder, binary, mutant["runs"], settings["runs"], settings["start"], settings["period"],
                       settings["timeout"])

    # Each build takes about 300 MB; the logs and command files stay.
    shutil.rmtree(folder / "obj", ignore_errors=True)
    return {"built": True, "failures": failures}


def describe(failures):
    return " ".join(name if reason == "BENCH FAIL" else f"{name} ({reason})" for name, reason in failures.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=pathlib.Path, default=pathlib.Path("tests/cases/floor_mutants.txt"))
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("build/eco/design.json"))
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("build/eco/src/rtl"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/checks-eco1/floor_mutants"))
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models for the build")
    parser.add_argument("--verilator", required=True, help="Verilator command and options, without jobs")
    parser.add_argument("--start", default="", help="plusargs that go ahead of each run's own")
    parser.add_argument("--more-runs", nargs="*", default=[], help="runs of the bench beyond the design file's")
    parser.add_argument("--jobs", type=int, default=4, help="mutants built and run at once")
    parser.add_argument("--build-threads", type=int, default=2, help="threads of each mutant's build")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("--build-timeout", type=int, default=1800, help="seconds for one build")
    args = parser.parse_args()

    try:
        mutants = read_table(args.table)
        design = json.loads(args.design.read_text())
        if not any(pathlib.Path(name).parent.resolve() == args.rtl.resolve() for name in design["files"]):
            raise TableError(f"no RTL file of {args.design} lies in {args.rtl}")
        runs = bench_runs(design["bench"])
        for name in args.more_runs:
            runs[name] = [f"+test={name}"]
        for mutant in mutants:
            unknown = [name for name in mutant["runs"] if name not in runs]
            if unknown:
                raise TableError(f"{mutant['name']}: the bench has no run {' '.join(unknown)}")
        for model in args.models:
            if not pathlib.Path(model).is_file():
                raise TableError(f"no model file {model}")

        # every edit is applied before anything is built
        args.out.mkdir(parents=True, exist_ok=True)
        copy_rtl(args.rtl, args.out / "control", [], "control")
        for mutant in mutants:
            copy_rtl(args.rtl, args.out / mutant["name"], mutant["edits"], mutant["name"])
    except (TableError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        return 2

    settings = {
        "out": args.out, "design": design, "rtl": args.rtl, "models": args.models, "top": design["bench"]["top"],
        "verilator": shlex.split(args.verilator), "build_threads": args.build_threads,
        "build_timeout": args.build_timeout, "runs": runs, "start": shlex.split(args.start),
        "period": f"{design['clocks'][0]['period_ns']:g}", "timeout": args.timeout,
    }

    # The control takes every run that any mutant names, and takes the whole thread budget while it is alone.
    order = list(runs)
    control_runs = sorted({name for mutant in mutants for name in mutant["runs"]},
                          key=lambda name: order.index(name))
    control = check_mutant({"name": "control", "runs": control_runs},
                           dict(settings, build_threads=args.jobs * args.build_threads))
    if not control["built"]:
        print(f"control: BUILD FAILED, {control['problem']}")
        print("floor mutants: FAIL, the unmutated RTL does not build")
        return 1
    if control["failures"]:
        print(f"control: FAIL on {describe(control['failures'])}, see {args.out}/control")
        print("floor mutants: FAIL, the unmutated RTL does not pass its runs")
        return 1
    print(f"control: passes {' '.join(control_runs)}", flush=True)

    survivors = []
    broken = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda mutant: check_mutant(mutant, settings), mutants)
        for mutant, result in zip(mutants, results):
            name = mutant["name"]
            if not result["built"]:
                broken.append(name)
                print(f"{name}: BUILD FAILED, {result['problem']}", flush=True)
                continue
            failures = result["failures"]
            if not failures:
                survivors.append(name)
                print(f"{name}: SURVIVED, passes {' '.join(mutant['runs'])}", flush=True)
                continue
            line = f"{name}: caught by {describe(failures)}"
            missed = [run for run in mutant["runs"] if run not in failures]
            if missed:
                line += f" (passes {' '.join(missed)})"
            print(line, flush=True)

    caught = len(mutants) - len(survivors) - len(broken)
    summary = f"floor mutants: {caught} of {len(mutants)} caught"
    if survivors:
        summary += f", survived: {' '.join(survivors)}"
    if broken:
        summary += f", build failed: {' '.join(broken)}"
    print(summary)
    return 1 if survivors or broken else 0


if __name__ == "__main__":
    sys.exit(main())
