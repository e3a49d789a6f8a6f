#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

SIDES = ("release-1.1", "release-1.2")
KIT_SUFFIX = "_ASAP7_75t_R"
DESIGN_SUFFIX = "_ASAP7_75t_L"
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(?://.*)?$")
HANDSHAKES = (("seg_valid", "seg_ready"), ("vtx_valid", "vtx_ready"), ("s_axi_awvalid", "s_axi_awready"),
              ("s_axi_wvalid", "s_axi_wready"), ("s_axi_bvalid", "s_axi_bready"),
              ("s_axi_arvalid", "s_axi_arready"), ("s_axi_rvalid", "s_axi_rready"))


class Fault(Exception):
    pass


def fault(message):
    print(f"FAULT {message}")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()) or "default"


def test_name(plusargs):
    for word in plusargs.split():
        if word.startswith("+test="):
            return word[len("+test="):]
    return "workload"


# PREPARATION
def design_files(design, root):
    files = [os.path.join(root, path) for path in design["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fault(f"missing design sources: {' '.join(missing)}")
    top = [path for path in files if re.search(r"^module\s+" + design["top"] + r"\b", open(path).read(), re.M)]
    if len(top) != 1:
        fault(f"{len(top)} sources define module {design['top']} under {root}")
    return files, top[0]


def extract_reference(revision, folder):
    source = os.path.join(folder, "source")
    os.makedirs(source)
    archive = subprocess.run(["git", "archive", revision, "rtl"], capture_output=True)
    if archive.returncode != 0:
        fault(f"git archive {revision} rtl: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", source], input=archive.stdout, check=True)
    shown = subprocess.run(["git", "show", f"{revision}:design.json"], capture_output=True, text=True)
    if shown.returncode != 0:
        fault(f"git show {revision}:design.json: {shown.stderr.strip()}")
    return json.loads(shown.stdout), source


def write_cell_models(model_dir, path):
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        fault(f"no cell models in {model_dir}")
    with open(path, "w") as target:
        for source in sources:
            target.write(open(source).read().replace(KIT_SUFFIX, DESIGN_SUFFIX) + "\n")


def prepare(arguments):
    folder = arguments.folder
    with open("design.json") as source:
        design = json.load(source)
    for side in SIDES:
        shutil.rmtree(os.path.join(folder, side), ignore_errors=True)
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(os.path.join(folder, "sides.json")):
        os.remove(os.path.join(folder, "sides.json"))
    cells = os.path.join(folder, "cells.v")
    write_cell_models(arguments.cell_models, cells)

    reference_design, reference_root = extract_reference(arguments.reference, os.path.join(folder, SIDES[0]))
    roots = {SIDES[0]: (reference_design, reference_root), SIDES[1]: (design, arguments.design)}
    sides = {}
    for side, (side_design, root) in roots.items():
        side_folder = os.path.join(folder, side)
        traces = os.path.join(side_folder, "traces")
        os.makedirs(traces)
        files, top = design_files(side_design, root)

        # The bind puts the trace inside the design top, so the testbench stays as it is.
        bind = os.path.join(side_folder, "bind.sv")
        with open(bind, "w") as target:
            target.write(f'bind {design["top"]} cfl_lockstep_trace #(.FOLDER("{os.path.abspath(traces)}")) '
                         f'u_lockstep_trace (.*);\n')
        sources = files + arguments.macro_models + [cells, arguments.trace, bind]
        with open(os.path.join(side_folder, "sources.txt"), "w") as target:
            target.write(" ".join(sources) + "\n")
        sides[side] = {"top": top, "traces": traces, "root": root}
        print(f"lockstep {side}: {len(files)} design sources under {root}, top in {top}")

    sides[SIDES[0]]["revision"] = arguments.reference
    with open(os.path.join(folder, "sides.json"), "w") as target:
        json.dump(sides, target, indent=2)


# COMPARISON
def top_ports(path):
    text = open(path).read()
    header = re.search(r"^module\s+\w+\s*(?:import\s+[\w:*]+\s*;)?\s*\((.*?)^\s*\);", text, re.M | re.S)
    if not header:
        raise Fault(f"no port list in {path}")
    ports = {}
    for line in header.group(1).splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        match = PORT.match(line)
        if not match:
            raise Fault(f"unparsed port line in {path}: {stripped}")
        direction, msb, lsb, name = match.groups()
        width = int(msb) - int(lsb) + 1 if msb is not None else 1
        ports[name] = (width, direction)
    return ports


def read_header(line, path):
    words = line.split()
    if not words or words[0] != "ports":
        raise Fault(f"{path} has no port header")
    ports = []
    for word in words[1:]:
        name, width, direction = word.split(":")
        ports.append((name, int(width), direction))
    return ports


def split_line(line, cycle, ports, path):
    fields = line.split()
    if len(fields) != len(ports) + 1 or fields[0] != str(cycle):
        raise Fault(f"{path}: line of cycle {cycle} is malformed")
    values = fields[1:]
    for value, (name, width, _) in zip(values, ports):
        if len(value) != width:
            raise Fault(f"{path}: {name} has {len(value)} bits in cycle {cycle}, not {width}")
    return values


def shown(value):
    if set(value) <= {"0", "1"} and len(value) > 4:
        return "0x" + format(int(value, 2), f"0{(len(value) + 3) // 4}x")
    return value


class Resets:
    def __init__(self, ports):
        self.index = {name: position for position, (name, _, _) in enumerate(ports)}
        self.before = None
        self.traffic = False
        self.start_in_reset = None
        self.core_alone = 0
        self.cfg_alone = 0

    def take(self, values):
        core = values[self.index["rst_core_n"]]
        cfg = values[self.index["rst_cfg_n"]]
        if self.before is None:
            self.start_in_reset = core == "0" and cfg == "0"
        else:
            core_before, cfg_before = self.before
            if core == "0" and core_before == "1":
                self.core_alone += cfg == "1" and self.traffic
                self.traffic = False
            if cfg == "0" and cfg_before == "1":
                self.cfg_alone += core == "1" and self.traffic
                self.traffic = False
        if any(values[self.index[valid]] == "1" and values[self.index[ready]] == "1" for valid, ready in HANDSHAKES):
            self.traffic = True
        self.before = (core, cfg)


def compare_run(name, paths, expected_ports):
    for side, path in zip(SIDES, paths):
        if not os.path.isfile(path):
            raise Fault(f"{name}: no trace from {side} ({path})")
        if os.path.getsize(path) == 0:
            raise Fault(f"{name}: the trace from {side} is empty ({path})")
    with open(paths[0]) as first, open(paths[1]) as second:
        headers = [first.readline(), second.readline()]
        ports = read_header(headers[0], paths[0])
        if headers[0] != headers[1]:
            raise Fault(f"{name}: the two traces list different ports")
        traced = {port: (width, direction) for port, width, direction in ports}
        for side, expected in zip(SIDES, expected_ports):
            # The trace is taken at the edges of clk_core, so that port has no column.
            expected = {port: shape for port, shape in expected.items() if port != "clk_core"}
            if traced != expected:
                left_out = sorted(set(expected) - set(traced))
                raise Fault(f"{name}: the trace does not match the ports of {side}'s top"
                            f"{' (not traced: ' + ' '.join(left_out) + ')' if left_out else ''}")
        resets = Resets(ports)
        cycle = 0
        while True:
            lines = [first.readline(), second.readline()]
            ends = [line.startswith("end ") for line in lines]
            if any(ends) or not all(lines):
                break
            values = [split_line(line, cycle, ports, path) for line, path in zip(lines, paths)]
            if lines[0] != lines[1]:
                differing = [(port, values[0][position], values[1][position])
                             for position, (port, _, _) in enumerate(ports)
                             if values[0][position] != values[1][position]]
                port, old, new = differing[0]
                also = f", {len(differing) - 1} more ports differ" if len(differing) > 1 else ""
                print(f"DIFFERENCE {name}: first difference in cycle {cycle} at {port}: "
                      f"release 1.1 {shown(old)}, release 1.2 {shown(new)}{also}")
                for port, old, new in differing[1:4]:
                    print(f"DIFFERENCE {name}: cycle {cycle} at {port}: release 1.1 {shown(old)}, "
                          f"release 1.2 {shown(new)}")
                return None
            resets.take(values[0])
            cycle += 1
        for side, line, end, path in zip(SIDES, lines, ends, paths):
            if not line:
                raise Fault(f"{name}: the trace from {side} stops after cycle {cycle - 1} without its end line")
            if not end:
                continue
            if line.split() != ["end", str(cycle)]:
                raise Fault(f"{name}: the trace from {side} ends at cycle {cycle} but counts {line.split()[1:]}")
        if not all(ends):
            longer = SIDES[ends.index(False)]
            print(f"DIFFERENCE {name}: first difference in cycle {cycle}: the run on {SIDES[ends.index(True)]} "
                  f"ended, {longer} ran on")
            return None
        if cycle == 0:
            raise Fault(f"{name}: the traces hold no cycle")
        if not resets.start_in_reset:
            raise Fault(f"{name}: the traces begin after both resets were released")
        return cycle, resets


def bench_verdicts(folder):
    verdicts = {}
    for side in SIDES:
        status_path = os.path.join(folder, side, "bench.status")
        log_path = os.path.join(folder, side, "bench.txt")
        if not os.path.isfile(status_path) or not os.path.isfile(log_path):
            raise Fault(f"the testbench of {side} left no status")
        lines = [line.strip() for line in open(log_path) if line.strip()]
        summary = [line for line in lines if line.startswith("bench:")]
        if not summary:
            raise Fault(f"the testbench of {side} ended without its summary ({log_path})")
        failed = [line.split()[1] for line in lines if line.startswith("FAIL ")]
        verdicts[side] = (open(status_path).read().strip(), summary[-1], failed)
    return verdicts


def compare(arguments):
    folder = arguments.folder
    with open("design.json") as source:
        runs = json.load(source)["bench"]["plusargs"]
    try:
        with open(os.path.join(folder, "sides.json")) as source:
            sides = json.load(source)
        expected_ports = [top_ports(sides[side]["top"]) for side in SIDES]
        verdicts = bench_verdicts(folder)
    except (Fault, OSError, KeyError, ValueError) as error:
        fault(error)

    names = {}
    for plusargs in runs:
        names.setdefault(test_name(plusargs), []).append(run_name(plusargs))
    shared = [runs_of for runs_of in names.values() if len(runs_of) > 1]
    if shared:
        fault(f"runs {' and '.join(shared[0])} write the same trace")

    equal = different = broken = 0
    cycles = 0
    core_alone = {}
    cfg_alone = {}
    for plusargs in runs:
        name = run_name(plusargs)
        paths = [os.path.join(sides[side]["traces"], test_name(plusargs) + ".trace") for side in SIDES]
        try:
            result = compare_run(name, paths, expected_ports)
        except (Fault, OSError, ValueError) as error:
            print(f"FAULT {error}")
            broken += 1
            continue
        if result is None:
            different += 1
            continue
        run_cycles, resets = result
        equal += 1
        cycles += run_cycles
        if resets.core_alone:
            core_alone[name] = resets.core_alone
        if resets.cfg_alone:
            cfg_alone[name] = resets.cfg_alone
        print(f"lockstep {name}: {run_cycles} cycles equal at every port")

    def listed(episodes):
        return ", ".join(f"{name} ({count})" for name, count in episodes.items()) or "none"

    print(f"RESETS core reset alone in mid-traffic: {listed(core_alone)}")
    print(f"RESETS cfg reset alone in mid-traffic: {listed(cfg_alone)}")
    for side in SIDES:
        status, summary, failed = verdicts[side]
        print(f"bench {side}: {summary.split(':', 1)[1].strip()}{' (' + ' '.join(failed) + ')' if failed else ''}")
    print(f"lockstep: {len(runs)} runs, {equal} equal over {cycles} cycles, {different} with a difference, "
          f"{broken} without a complete pair of traces")

    complete = equal == len(runs) and different == 0 and broken == 0
    covered = bool(core_alone) and bool(cfg_alone)
    if complete and not covered:
        print("FAULT the runs do not apply each reset alone in mid-traffic")
    benches_pass = all(status == "0" and not failed for status, _, failed in verdicts.values())
    if complete and not benches_pass:
        print("FAULT the traces are equal but a testbench run failed")
    if complete and covered and benches_pass:
        print("PASS check_lockstep")
    else:
        print("FAIL check_lockstep")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("folder")
    setup.add_argument("--reference", required=True)
    setup.add_argument("--design", required=True)
    setup.add_argument("--cell-models", required=True)
    setup.add_argument("--macro-models", nargs="+", required=True)
    setup.add_argument("--trace", required=True)
    check = commands.add_parser("compare")
    check.add_argument("folder")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
