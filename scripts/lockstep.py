#!/usr/bin/env python3
"""Lock-step simulation of two RTL sets under the bench's runs: a comparison over those runs, not a proof."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile
import time

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
REFERABLE = re.compile(r"[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*")
HELD_PLACEHOLDER = "assertion-to-be-named"


class LockstepError(Exception):
    pass


def run_tool(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        raise LockstepError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def load_design(path):
    design = json.loads(path.read_text())
    if design.get("inc") or design["bench"].get("inc"):
        raise LockstepError(f"{path}: include folders are not handled")
    return design


def define_options(design, style):
    defines = design.get("defines") or {}
    if isinstance(defines, list):
        defines = dict(entry.split("=", 1) if "=" in entry else (entry, None) for entry in defines)
    options = []
    for name, value in defines.items():
        text = name if value is None else f"{name}={value}"
        options += ["-D", text] if style == "slang" else [f"-D{text}"]
    return options


# definitions

def definitions(files, top, models, defines, scratch):
    """Modules, packages and interfaces that the RTL files define, from Verilator's elaborated tree."""
    folder = pathlib.Path(tempfile.mkdtemp(dir=scratch, prefix="tree_"))
    run_tool(["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", *defines,
              "--top-module", top, "-Mdir", str(folder), *models, *files], folder / "verilator.log")
    tree = json.loads((folder / f"V{top}.tree.json").read_text())
    meta = json.loads((folder / f"V{top}.tree.meta.json").read_text())
    owned = {os.path.realpath(name) for name in files}
    names = set()
    for node in tree["modulesp"]:
        if node["type"] not in ("MODULE", "PACKAGE", "IFACE"):
            continue
        source = meta["files"][node["loc"].split(",")[0]]["filename"]
        if os.path.realpath(source) in owned:
            names.add(node["origName"])
    if top not in names:
        raise LockstepError(f"{top} is not among the definitions that Verilator found")
    return names


# renaming

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<escaped>\\\S+)
  | (?P<number>'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d[\d_]*(?:\.\d+)?)
  | (?P<directive>`[A-Za-z_]\w*)
  | (?P<system>\$[A-Za-z_][\w$]*)
  | (?P<identifier>[A-Za-z_][\w$]*)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)


HEADERS = {"module", "macromodule", "package", "interface", "program"}
ENDS = {"endmodule", "endpackage", "endinterface", "endprogram"}


def rename_text(text, names, suffix):
    """Append suffix to a definition's name where it stands as one: its header and end label, a package scope and
    an instantiation. Signals and ports may share a module's name, so no other place is touched."""
    tokens = [(match.lastgroup, match.group()) for match in TOKEN.finditer(text)]
    significant = [index for index, (kind, _) in enumerate(tokens) if kind not in ("space", "comment")]

    def word(position):
        return tokens[significant[position]][1] if 0 <= position < len(significant) else ""

    for position, index in enumerate(significant):
        kind, piece = tokens[index]
        if kind != "identifier" or piece not in names or word(position - 1) == ".":
            continue
        before = word(position - 1)
        header = before in HEADERS or (before in ("automatic", "static") and word(position - 2) in HEADERS)
        label = before == ":" and word(position - 2) in ENDS
        scope = word(position + 1) == ":" and word(position + 2) == ":"
        following = tokens[significant[position + 1]] if position + 1 < len(significant) else ("", "")
        instance = word(position + 1) == "#" or (following[0] in ("identifier", "escaped")
                                                 and word(position + 2) in ("(", "["))
        if header or label or scope or instance:
            tokens[index] = (kind, piece + suffix)
    return "".join(piece for _, piece in tokens)


def rename_copy(files, names, suffix, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in files:
        source = pathlib.Path(name)
        target = folder / source.name
        if target in copies:
            raise LockstepError(f"two RTL files named {source.name}")
        target.write_text(rename_text(source.read_text(), names, suffix))
        copies.append(target)
    return [str(copy) for copy in copies]


def edit_copy(files, edit, folder):
    """Copy the RTL files and run a sed script on one of them, which must change it."""
    target, script = edit.split("=", 1)
    folder.mkdir(parents=True)
    copies = []
    for name in files:
        copy = folder / pathlib.Path(name).name
        shutil.copyfile(name, copy)
        copies.append(str(copy))
    edited = folder / target
    if str(edited) not in copies:
        raise LockstepError(f"{target} is not one of the new design's RTL files")
    before = edited.read_text()
    run_tool(["sed", "-i", "-f", script, str(edited)], folder / "sed.log")
    if edited.read_text() == before:
        raise LockstepError(f"{script} leaves {target} as it was")
    return copies


# registers

def sequential_cells(liberty_files):
    """Library cells that hold state: flip-flops, latches and integrated clock gates."""
    cells = set()
    for path in liberty_files:
        current = None
        for line in open(path, errors="replace"):
            stripped = line.strip()
            if stripped.startswith("cell (") or stripped.startswith("cell("):
                current = stripped.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
            elif current and (stripped.startswith(("ff (", "ff(", "latch (", "latch(", "statetable"))
                              or stripped.startswith("clock_gating_integrated_cell")):
                cells.add(current)
    return cells


def read_netlist(files, top, liberty_files, defines, json_path, log):
    script = "".join(f"read_liberty -lib {path}; " for path in liberty_files)
    # Assertions are left out: their sampling flops are no registers of the design.
    script += (f"read_slang --ignore-assertions {' '.join(defines)} --top {top} {' '.join(files)}; proc; flatten; "
               f"write_json {json_path}")
    run_tool(["yosys", "-m", "slang", "-p", script], log)
    return json.loads(pathlib.Path(json_path).read_text())["modules"][top]


def state_of(module, stateful_cells, macros):
    """Registers named by the flop drivers that read_slang writes ($driver$NAME), memories, and the state that
    cannot be compared."""
    nets = module["netnames"]
    flops = {}
    not_compared = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in FLOP_TYPES:
            bits = cell["connections"]["Q"]
            if not cell_name.startswith("$driver$"):
                source = cell.get("attributes", {}).get("src", "").split("/")[-1]
                not_compared.append((f"{cell_name} ({source})", len(bits), "flop with no RTL name"))
                continue
            name = cell_name[len("$driver$"):]
            if not REFERABLE.fullmatch(name) or not covered(name, bits, nets):
                not_compared.append((name, len(bits), "name does not lead to its flops"))
                continue
            flops[name] = flops.get(name, 0) + len(bits)
        elif kind in macros:
            not_compared.append((cell_name, None, f"memory macro {kind}, contents in its simulation model"))
        elif kind in stateful_cells:
            not_compared.append((cell_name, None, f"kit cell {kind}, state inside the cell model"))
    memories = {}
    for name, memory in module.get("memories", {}).items():
        if REFERABLE.fullmatch(name):
            memories[name] = (memory["width"], memory["size"], memory["start_offset"])
        else:
            not_compared.append((name, memory["width"] * memory["size"], "memory name cannot be referenced"))
    return flops, memories, not_compared


def covered(name, bits, nets):
    """The flop's outputs lie in the longest named prefix of its driver's name."""
    cuts = [match.start() for match in re.finditer(r"[.\[]", name)] + [len(name)]
    for cut in reversed(cuts):
        net = nets.get(name[:cut])
        if net is not None:
            return set(bits) <= set(net["bits"])
    return False


def ports_of(module):
    ports = []
    for name, port in module["ports"].items():
        net = module["netnames"][name]
        width = len(port["bits"])
        offset = net.get("offset", 0)
        if width == 1 and offset == 0 and not net.get("upto"):
            span = ""
        elif net.get("upto"):
            span = f"[{offset}:{offset + width - 1}]"
        else:
            span = f"[{offset + width - 1}:{offset}]"
        ports.append((name, port["direction"], span, width))
    return ports


# wrapper

def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def string_table(name, values):
    body = ",\n    ".join(sv_string(value) for value in values) or '""'
    count = max(len(values), 1)
    return f"  localparam string {name} [{count}] = '{{\n    {body}\n  }};\n"


def int_table(name, values):
    body = ", ".join(str(value) for value in values) or "0"
    count = max(len(values), 1)
    return f"  localparam int {name} [{count}] = '{{{body}}};\n"


def write_wrapper(path, top, ports, suffixes, compared, clock, reset, reset_active):
    reference, candidate = suffixes
    outputs = [port for port in ports if port[1] == "output"]
    lines = ["`timescale 1ns / 1ps\n",
             f"// {top} for the lock-step bench: both RTL sets behind one set of ports\n",
             f"module {top} (\n"]
    lines.append(",\n".join(f"  {direction} wire {span + ' ' if span else ''}{name}"
                            for name, direction, span, _ in ports))
    lines.append("\n);\n\n")

    # copies
    for name, _, span, _ in outputs:
        lines.append(f"  wire {span + ' ' if span else ''}reference_{name};\n")
    lines.append("\n")
    for suffix, instance in ((reference, "u_ref"), (candidate, "u_new")):
        connections = []
        for name, direction, _, _ in ports:
            net = f"reference_{name}" if suffix == reference and direction == "output" else name
            connections.append(f"    .{name}({net})")
        lines.append(f"  {top}{suffix} {instance} (\n" + ",\n".join(connections) + "\n  );\n\n")

    # tables
    lines.append(f"  localparam int OUTPUTS = {len(outputs)};\n")
    lines.append(f"  localparam int REGISTERS = {len(compared)};\n")
    lines.append(string_table("OUTPUT_NAME", [port[0] for port in outputs]))
    lines.append(int_table("OUTPUT_WIDTH", [port[3] for port in outputs]))
    lines.append(string_table("REGISTER_NAME", [entry[0] for entry in compared]))
    lines.append(string_table("REGISTER_WIDTH", [entry[1] for entry in compared]))
    lines.append("""
  string result_path = "lockstep_result.tsv";
  longint edges = 0;
  longint cycles = 0;
  bit reset_seen = 1'b0;
  longint output_count [OUTPUTS];
  realtime output_first [OUTPUTS];
  longint register_count [REGISTERS];
  realtime register_first [REGISTERS];

  initial begin
    void'($value$plusargs("lockstep_result=%s", result_path));
    for (int index = 0; index < OUTPUTS; index++) output_count[index] = 0;
    for (int index = 0; index < REGISTERS; index++) register_count[index] = 0;
  end

  function automatic void output_differs(int index, string values);
    if (output_count[index] == 0) begin
      output_first[index] = $realtime;
      $display("LOCKSTEP output %s differs at %0.3f ns: %s", OUTPUT_NAME[index], $realtime, values);
    end
    output_count[index]++;
  endfunction

  function automatic void register_differs(int index);
    if (register_count[index] == 0)
      register_first[index] = $realtime;
    register_count[index]++;
  endfunction

""")

    # outputs at both clock edges
    lines.append(f"  always @({clock}) begin\n    edges++;\n")
    for index, (name, _, _, _) in enumerate(outputs):
        lines.append(f"    if (reference_{name} !== {name})\n"
                     f"      output_differs({index}, $sformatf(\"reference %h, new %h\", reference_{name}, {name}));\n")
    lines.append("  end\n\n")

    # registers at each rising edge once reset was released
    level = "1'b0" if reset_active == "low" else "1'b1"
    lines.append(f"  always @({reset})\n    if ({reset} === {level})\n      reset_seen = 1'b1;\n\n")
    lines.append(f"  always @(posedge {clock})\n    if (reset_seen && {reset} === ~{level}) begin\n"
                 "      cycles++;\n")
    for index, (name, _, words) in enumerate(compared):
        if words is None:
            test = f"u_ref.{name} !== u_new.{name}"
        else:
            test = " ||\n          ".join(f"u_ref.{name}[{word}] !== u_new.{name}[{word}]" for word in words)
        lines.append(f"      if ({test})\n        register_differs({index});\n")
    lines.append("    end\n\n")

    # result file, written at the end so that the bench's own verdict stays the log's last line
    lines.append("""  final begin
    int file;
    file = $fopen(result_path, "w");
    $fwrite(file, "cycles\\t%0d\\n", cycles);
    $fwrite(file, "edges\\t%0d\\n", edges);
    for (int index = 0; index < OUTPUTS; index++)
      if (output_count[index] != 0)
        $fwrite(file, "output\\t%s\\t%0d\\t%0d\\t%0.3f\\n", OUTPUT_NAME[index], OUTPUT_WIDTH[index],
                output_count[index], output_first[index]);
    for (int index = 0; index < REGISTERS; index++)
      if (register_count[index] != 0)
        $fwrite(file, "register\\t%s\\t%s\\t%0d\\t%0.3f\\n", REGISTER_NAME[index], REGISTER_WIDTH[index],
                register_count[index], register_first[index]);
    $fwrite(file, "end\\n");
    $fclose(file);
  end

endmodule
""")
    path.write_text("".join(lines))


# generate

def generate(arguments):
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    sides = {"ref": (arguments.ref, arguments.ref_suffix), "new": (arguments.new, arguments.new_suffix)}
    designs = {side: load_design(path) for side, (path, _) in sides.items()}
    for folder in ("ref", "new", "edited", "work"):
        shutil.rmtree(out / folder, ignore_errors=True)
    scratch = out / "work"
    scratch.mkdir()
    if arguments.new_edit:
        designs["new"]["files"] = edit_copy(designs["new"]["files"], arguments.new_edit, out / "edited")
    top = designs["new"]["top"]
    if designs["ref"]["top"] != top:
        raise LockstepError("the two designs have different tops")
    if designs["ref"]["bench"]["plusargs"] != designs["new"]["bench"]["plusargs"]:
        raise LockstepError("the two designs' benches have different runs")
    macros = set(designs["ref"].get("macros") or []) | set(designs["new"].get("macros") or [])
    stateful_cells = sequential_cells(arguments.liberty)

    copies = {}
    state = {}
    ports = {}
    for side, (path, suffix) in sides.items():
        design = designs[side]
        names = definitions(design["files"], top, arguments.models, define_options(design, "verilator"), scratch)
        copies[side] = rename_copy(design["files"], names, suffix, out / side)

        # The copy must elaborate to the same registers as the original, so renaming touched no other name.
        original = read_netlist(design["files"], top, arguments.liberty, define_options(design, "slang"),
                                scratch / f"{side}_original.json", scratch / f"{side}_original.log")
        renamed = read_netlist(copies[side], top + suffix, arguments.liberty, define_options(design, "slang"),
                               scratch / f"{side}.json", scratch / f"{side}.log")
        state[side] = state_of(renamed, stateful_cells, macros)
        if state_of(original, stateful_cells, macros)[:2] != state[side][:2]:
            raise LockstepError(f"the renamed copy of {path} has other registers than the original")
        ports[side] = ports_of(original)
        if design["clocks"][0]["port"] not in [port[0] for port in ports[side]]:
            raise LockstepError(f"{path}: the first clock is not a port of {top}")
    if ports["ref"] != ports["new"]:
        raise LockstepError(f"the two designs' {top} ports differ")

    # registers of both designs, by name
    ref_flops, ref_memories, ref_skipped = state["ref"]
    new_flops, new_memories, new_skipped = state["new"]
    compared = []
    rows = []
    for name in sorted(set(ref_flops) | set(new_flops)):
        if name in ref_flops and name in new_flops:
            if ref_flops[name] == new_flops[name]:
                compared.append((name, str(new_flops[name]), None))
                rows.append(("compared", name, str(new_flops[name]), "register"))
            else:
                rows.append(("not compared", name, f"{ref_flops[name]}/{new_flops[name]}", "widths differ"))
        else:
            side = "reference" if name in ref_flops else "new"
            rows.append((f"{side} only", name, str(ref_flops.get(name, new_flops.get(name))), "register"))
    for name in sorted(set(ref_memories) | set(new_memories)):
        if name in ref_memories and name in new_memories:
            if ref_memories[name] == new_memories[name]:
                width, size, offset = new_memories[name]
                compared.append((name, f"{size}x{width}", list(range(offset, offset + size))))
                rows.append(("compared", name, f"{size}x{width}", "memory, word by word"))
            else:
                rows.append(("not compared", name, "", "memory shapes differ"))
        else:
            side = "reference" if name in ref_memories else "new"
            width, size, _ = ref_memories.get(name, new_memories.get(name))
            rows.append((f"{side} only", name, f"{size}x{width}", "memory"))
    for name, width, reason in ref_skipped + [entry for entry in new_skipped if entry not in ref_skipped]:
        if (name, width, reason) not in new_skipped:
            kind = "not compared, reference"
        elif (name, width, reason) not in ref_skipped:
            kind = "not compared, new"
        else:
            kind = "not compared"
        rows.append((kind, name, "" if width is None else str(width), reason))

    design = designs["new"]
    write_wrapper(out / "lockstep_top.sv", top, ports["new"], (arguments.ref_suffix, arguments.new_suffix),
                  compared, design["clocks"][0]["port"], design["reset"]["port"], design["reset"]["active"])
    with open(out / "registers.tsv", "w") as table:
        for row in rows:
            table.write("\t".join(row) + "\n")

    files = ["--top-module", design["bench"]["top"], "-DFUNCTIONAL", *arguments.models, *copies["ref"],
             *copies["new"], str(out / "lockstep_top.sv"), *design["bench"]["files"]]
    (out / "files.f").write_text("\n".join(files) + "\n")
    bench = design["bench"]
    runs = [(plusargs.lstrip("+").replace(" +", ",").replace(" ", ","), plusargs) for plusargs in bench["plusargs"]]
    (out / "runs.json").write_text(json.dumps({"top": bench["top"], "clock": design["clocks"][0],
                                               "ref": str(arguments.ref), "new": str(arguments.new),
                                               "runs": runs}, indent=1) + "\n")
    counts = {}
    for row in rows:
        counts[row[0]] = counts.get(row[0], 0) + 1
    print(f"lockstep: {out}/lockstep_top.sv, " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))


# runs and report

def judge_log(log, status):
    """The bench's verdict, with the simulator's own closing lines left out."""
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if not (line.startswith("- ") and ("Verilog $finish" in line or line.startswith(("- Verilator:",
                                                                                            "- S i m u l a t i o n"))))]
    if status != 0:
        return f"exit status {status}"
    failed = [line for line in lines if line.startswith(("BENCH FAIL", "%Error"))]
    if failed:
        return failed[0]
    if not lines or lines[-1] != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def read_result(path):
    if not path.exists():
        return None
    result = {"outputs": [], "registers": [], "cycles": 0, "edges": 0}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        return None
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] in ("cycles", "edges"):
            result[fields[0]] = int(fields[1])
        else:
            result[fields[0] + "s"].append((fields[1], fields[2], int(fields[3]), float(fields[4])))
    return result


def read_held(path):
    held = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        if len(text) != 2:
            raise LockstepError(f"{path}:{number}: want a register name and an assertion name")
        held[text[0]] = text[1]
    return held


def run_all(arguments):
    out = arguments.out
    setup = json.loads((out / "runs.json").read_text())
    binary = out / "obj" / f"V{setup['top']}"
    if not binary.exists():
        raise LockstepError(f"no lock-step bench at {binary}")
    period = f"+period_ns={setup['clock']['period_ns']}"
    runs_folder = out / "runs"
    runs_folder.mkdir(exist_ok=True)

    def one(run):
        name, plusargs = run
        log = runs_folder / f"{name}.log"
        result = runs_folder / f"{name}.tsv"
        result.unlink(missing_ok=True)
        start = time.monotonic()
        with open(log, "w") as stream:
            status = subprocess.run([str(binary), *plusargs.split(), period, f"+lockstep_result={result}"],
                                    stdout=stream, stderr=subprocess.STDOUT).returncode
        return name, judge_log(log, status), read_result(result), time.monotonic() - start

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(one, setup["runs"]))
    wall = time.monotonic() - start

    held = read_held(arguments.held)
    mended = read_held(arguments.mended) if arguments.mended else {}
    text, short, failures, outputs_differ = report(setup, results, held, mended, out, wall)
    (out / "report.txt").write_text(text)
    print(short, end="")

    missing = [name for name, _, result, _ in results if result is None]
    if arguments.expect_output_difference:
        if missing:
            print(f"lockstep: FAIL, no comparison result from {', '.join(missing)}")
            return 1
        if not outputs_differ:
            print("lockstep: FAIL, the outputs never differed, but this case must make them differ")
            return 1
        print("lockstep: the outputs differ, as this case expects")
        return 0
    return 1 if failures else 0


def report(setup, results, held, mended, out, wall):
    static = [line.split("\t") for line in (out / "registers.tsv").read_text().splitlines()]
    widths = {row[1]: row[2] for row in static if row[0] == "compared"}
    lines = [f"Lock-step comparison of {setup['new']} (new) with {setup['ref']} (reference)",
             f"This is a simulation over the bench's {len(results)} runs, not a proof of equivalence. Both copies",
             "start from all zeros in a two-state simulator, so X is never seen.",
             "", "Runs", ""]
    lines.append(f"  {'run':<24} {'bench':<12} {'outputs':<8} {'registers':>9} {'cycles':>9} {'seconds':>7}")
    failures = []
    differed = {}
    output_rows = []
    for name, verdict, result, seconds in results:
        bench = "BENCH PASS" if verdict is None else "BENCH FAIL" if verdict.startswith("BENCH FAIL") else "no verdict"
        if result is None:
            lines.append(f"  {name:<24} {bench:<12} {'no result file':<28} {seconds:7.1f}")
            failures.append(f"{name}: the comparison wrote no result")
            continue
        output_state = "differ" if result["outputs"] else "same"
        lines.append(f"  {name:<24} {bench:<12} {output_state:<8} {len(result['registers']):>9} "
                     f"{result['cycles']:>9} {seconds:7.1f}")
        if verdict is not None:
            failures.append(f"{name}: the bench does not pass ({verdict})")
        for output in result["outputs"]:
            output_rows.append((name, *output))
            failures.append(f"{name}: output {output[0]} differs")
        for register, width, count, first in result["registers"]:
            entry = differed.setdefault(register, {"width": width, "cycles": 0, "runs": 0, "first": None})
            entry["cycles"] += count
            entry["runs"] += 1
            if entry["first"] is None:
                entry["first"] = (name, first)
    lines.append(f"\n  wall time of the runs: {wall:.1f} s")

    lines += ["", "Outputs that differed (clock edges with a difference)", ""]
    if output_rows:
        lines.append(f"  {'run':<24} {'output':<16} {'width':>5} {'edges':>9} {'first ns':>12}")
        for run, output, width, count, first in output_rows:
            lines.append(f"  {run:<24} {output:<16} {width:>5} {count:>9} {first:>12.3f}")
    else:
        lines.append("  none")

    lines += ["", "Registers that differed (core clock cycles after reset release, summed over the runs)", ""]
    if differed:
        lines.append(f"  {'register':<56} {'width':>7} {'cycles':>9} {'runs':>4}  first")
        for register in sorted(differed):
            entry = differed[register]
            run, first = entry["first"]
            lines.append(f"  {register:<56} {entry['width']:>7} {entry['cycles']:>9} {entry['runs']:>4}  "
                         f"{first:.3f} ns in {run}")
    else:
        lines.append("  none")

    # held list against what differed
    expected = set(held)
    found = set(differed)
    lines += ["", f"Held registers: {len(expected)} listed, {len(found)} differed", ""]
    unnamed = sum(1 for register in expected if held[register] == HELD_PLACEHOLDER)
    if unnamed:
        lines.append(f"  {unnamed} of the listed registers name no assertion yet ({HELD_PLACEHOLDER})")
    held_lines = [f"  {register}: held, {held[register]}" for register in sorted(expected & found)]
    held_at = len(lines)

    # registers whose sequence a mend of 3.0 changed: their outputs are compared, their values are not
    changed = set(mended)
    if mended:
        lines += [f"  mended: {len(changed)} listed, {len(changed & found)} differed"]
        held_lines += [f"  {register}: sequence changed by {mended[register]}" for register in sorted(changed & found)]
    for register in sorted(changed - found):
        why = "is not a compared register" if register not in widths else "never differed"
        lines.append(f"  {register}: listed as mended but {why}")
        failures.append(f"mended register {register} {why}")
    expected |= changed
    for register in sorted(found - expected):
        lines.append(f"  {register}: differs but is not in the held list")
        failures.append(f"register {register} differs but is not in the held list")
    for register in sorted(set(held) - found):
        why = "is not a compared register" if register not in widths else "never differed"
        lines.append(f"  {register}: listed as held but {why}")
        failures.append(f"held register {register} {why}")

    compared = sum(1 for row in static if row[0] == "compared")
    lines += ["", f"Compared: {compared} registers and memories present in both designs under one name", ""]
    others = [row for row in static if row[0] != "compared"]
    kinds = {}
    for row in others:
        kinds[row[0]] = kinds.get(row[0], 0) + 1
    listing = ["Registers in one design only, and state that is not compared", ""]
    for kind, name, width, reason in others:
        listing.append(f"  {kind:<26} {name:<56} {width:>7}  {reason}")
    if not others:
        listing.append("  none")
    listing.append("")
    counts = ", ".join(f"{count} {kind}" for kind, count in kinds.items()) or "none"
    summary = [f"Registers in one design only, and state that is not compared: {counts} (listed in "
               f"{out / 'report.txt'})", ""]

    verdict = ["Verdict", ""]
    for failure in failures:
        verdict.append(f"  FAIL: {failure}")
    verdict.append("  lockstep: " + ("FAIL" if failures else "PASS"))
    full = "\n".join(lines[:held_at] + held_lines + lines[held_at:] + listing + verdict) + "\n"
    short = "\n".join(lines + summary + verdict) + "\n"
    return full, short, failures, bool(output_rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("generate", help="write both renamed RTL sets, the wrapper and the file list")
    make.add_argument("--ref", type=pathlib.Path, required=True, help="design file of the reference (2.2)")
    make.add_argument("--new", type=pathlib.Path, required=True, help="design file of the new RTL (3.0)")
    make.add_argument("--out", type=pathlib.Path, required=True)
    make.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    make.add_argument("--liberty", nargs="+", required=True, help="Liberty of the kit cells and macros")
    make.add_argument("--new-edit", metavar="FILE=SED", help="run a sed script on a copy of one new RTL file")
    make.add_argument("--ref-suffix", default="_ref")
    make.add_argument("--new-suffix", default="_new")

    check = commands.add_parser("run", help="run the built lock-step bench and write report.txt")
    check.add_argument("--out", type=pathlib.Path, required=True)
    check.add_argument("--held", type=pathlib.Path, required=True, help="registers that may differ")
    check.add_argument("--mended", type=pathlib.Path, help="registers whose sequence a mend changed, with the patch")
    check.add_argument("--jobs", type=int, default=4)
    check.add_argument("--expect-output-difference", action="store_true",
                       help="pass only when every run compared to the end and some output differed")

    arguments = parser.parse_args()
    try:
        if arguments.command == "generate":
            generate(arguments)
            return 0
        return run_all(arguments)
    except LockstepError as error:
        print(f"lockstep: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
