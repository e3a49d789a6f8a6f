#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

DESIGN = "design"
RELEASE = "release-1.5"
SIDES = (RELEASE, DESIGN)
KIT_SUFFIX = "_ASAP7_75t_R"
DESIGN_SUFFIX = "_ASAP7_75t_L"
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(?://.*)?$")
HANDSHAKES = (("seg_valid", "seg_ready"), ("vtx_valid", "vtx_ready"), ("s_axi_awvalid", "s_axi_awready"),
              ("s_axi_wvalid", "s_axi_wready"), ("s_axi_bvalid", "s_axi_bready"),
              ("s_axi_arvalid", "s_axi_arready"), ("s_axi_rvalid", "s_axi_rready"))

# Register offsets whose read data may differ from release 1.5, with the s_axi_rdata bits that may differ
MASKED_READS = {0x00: ("ID", (1, 0)), 0x04: ("STATUS", (11,))}
READ_DATA_BITS = 32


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


def load_runs(design):
    runs = design["bench"]["plusargs"]
    names = {}
    for plusargs in runs:
        names.setdefault(test_name(plusargs), []).append(run_name(plusargs))
    shared = [runs_of for runs_of in names.values() if len(runs_of) > 1]
    if shared:
        fault(f"runs {' and '.join(shared[0])} write the same trace")
    return runs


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


def extract_release(revision, design_file, folder):
    source = os.path.join(folder, "source")
    os.makedirs(source)
    archive = subprocess.run(["git", "archive", revision, "rtl"], capture_output=True)
    if archive.returncode != 0:
        fault(f"git archive {revision} rtl: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", source], input=archive.stdout, check=True)
    shown = subprocess.run(["git", "show", f"{revision}:{design_file}"], capture_output=True, text=True)
    if shown.returncode != 0:
        fault(f"git show {revision}:{design_file}: {shown.stderr.strip()}")
    with open(os.path.join(folder, os.path.basename(design_file)), "w") as target:
        target.write(shown.stdout)
    return json.loads(shown.stdout), source


def write_cell_models(model_dir, path):
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        fault(f"no cell models in {model_dir}")
    with open(path, "w") as target:
        for source in sources:
            target.write(open(source).read().replace(KIT_SUFFIX, DESIGN_SUFFIX) + "\n")


def write_bind(path, top, traces):
    # The bind puts the trace inside the design top, so neither the testbench nor the replay changes.
    with open(path, "w") as target:
        target.write(f'bind {top} cfl_lockstep_trace #(.FOLDER("{os.path.abspath(traces)}")) '
                     f'u_lockstep_trace (.*);\n')


def prepare(arguments):
    folder = arguments.folder
    with open(arguments.design_file) as source:
        design = json.load(source)
    runs = load_runs(design)
    for side in SIDES:
        shutil.rmtree(os.path.join(folder, side), ignore_errors=True)
    os.makedirs(folder, exist_ok=True)
    for name in ("sides.json", "runs.txt"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    cells = os.path.join(folder, "cells.v")
    write_cell_models(arguments.cell_models, cells)

    # Both sides must be built for the part that make was called for.
    release_design, release_root = extract_release(arguments.release, arguments.design_file,
                                                   os.path.join(folder, RELEASE))
    part_defines = sorted(arguments.defines.split())
    for side, side_design in ((RELEASE, release_design), (DESIGN, design)):
        if sorted(side_design.get("defines") or []) != part_defines:
            fault(f"the {side} design file {arguments.design_file} defines "
                  f"{' '.join(side_design.get('defines') or []) or 'nothing'}, the part "
                  f"{' '.join(part_defines) or 'nothing'}")
        if side_design["top"] != design["top"]:
            fault(f"the {side} top is {side_design['top']}, not {design['top']}")

    # DESIGN SIDE
    design_folder = os.path.join(folder, DESIGN)
    design_traces = os.path.join(design_folder, "traces")
    os.makedirs(design_traces)
    files, design_top = design_files(design, arguments.design)
    bind = os.path.join(design_folder, "bind.sv")
    write_bind(bind, design["top"], design_traces)
    with open(os.path.join(design_folder, "sources.txt"), "w") as target:
        target.write(" ".join(files + arguments.macro_models + [cells, arguments.trace, bind]) + "\n")
    print(f"lockstep {DESIGN}: {len(files)} design sources under {arguments.design}, top in {design_top}")

    # RELEASE SIDE
    # The part's defines go into a source of their own ahead of the release's files.
    release_folder = os.path.join(folder, RELEASE)
    release_traces = os.path.join(release_folder, "traces")
    os.makedirs(release_traces)
    files, release_top = design_files(release_design, release_root)
    bind = os.path.join(release_folder, "bind.sv")
    write_bind(bind, release_design["top"], release_traces)
    defines = os.path.join(release_folder, "defines.sv")
    with open(defines, "w") as target:
        for define in part_defines:
            name, _, value = define.partition("=")
            target.write(f"`define {name} {value}".rstrip() + "\n")
    sources = [defines] + files + arguments.macro_models + [cells, arguments.trace, arguments.replay, bind]
    with open(os.path.join(release_folder, "files.f"), "w") as target:
        target.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    period = design["clocks"][0]["period_ns"]
    for plusargs in runs:
        test = test_name(plusargs)
        os.makedirs(os.path.join(release_folder, "runs", test))
        stimulus = os.path.abspath(os.path.join(design_traces, test + ".trace"))
        with open(os.path.join(release_folder, "runs", test, "plusargs.txt"), "w") as target:
            target.write(f"+stimulus={stimulus} +test={test} +period_ns={period}\n")
    print(f"lockstep {RELEASE}: {len(files)} design sources of {arguments.release} under {release_root}, "
          f"top in {release_top}, {len(runs)} replays")

    with open(os.path.join(folder, "runs.txt"), "w") as target:
        target.write("".join(test_name(plusargs) + "\n" for plusargs in runs))
    sides = {DESIGN: {"top": design_top, "traces": design_traces, "root": arguments.design},
             RELEASE: {"top": release_top, "traces": release_traces, "root": release_root,
                       "revision": arguments.release}}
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
        parts = word.split(":")
        if len(parts) != 3 or not parts[1].isdigit() or parts[2] not in ("input", "output"):
            raise Fault(f"{path}: unparsed port header entry {word}")
        ports.append((parts[0], int(parts[1]), parts[2]))
    return ports


def split_line(line, cycle, ports, path):
    fields = line.split()
    if len(fields) != len(ports) + 1 or fields[0] != str(cycle):
        raise Fault(f"{path}: line of cycle {cycle} is malformed")
    values = fields[1:]
    for value, (name, width, _) in zip(values, ports):
        if len(value) != width or not set(value) <= set("01xz"):
            raise Fault(f"{path}: {name} holds '{value}' in cycle {cycle}, not {width} bits")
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


# Register reads of the design side's trace, one at a time. The slave keeps a read's data on s_axi_rdata after the
# read ends, so the data counts as that read's from the cycle that s_axi_rvalid rises until the next read's data
# replaces it.
class Reads:
    def __init__(self, ports, name):
        self.index = {port: position for position, (port, _, _) in enumerate(ports)}
        self.name = name
        self.address = None
        self.offset = None
        self.differs = False
        self.opened = None
        self.valid_before = None
        self.reads = {offset: 0 for offset in MASKED_READS}
        self.differing = {offset: 0 for offset in MASKED_READS}
        self.same_id = []

    def close(self):
        if self.offset in MASKED_READS:
            self.differing[self.offset] += self.differs
            if MASKED_READS[self.offset][0] == "ID" and not self.differs:
                self.same_id.append(self.opened)
        self.offset = None
        self.differs = False

    def take(self, values, cycle):
        valid = values[self.index["s_axi_rvalid"]]
        if valid == "1" and self.valid_before != "1":
            self.close()
            if self.address is None:
                raise Fault(f"{self.name}: read data in cycle {cycle} without a read address before it")
            self.offset = self.address & ~0x3
            self.address = None
            self.opened = cycle
            if self.offset in MASKED_READS:
                self.reads[self.offset] += 1
        if values[self.index["s_axi_arvalid"]] == "1" and values[self.index["s_axi_arready"]] == "1":
            if valid == "1":
                raise Fault(f"{self.name}: a read address is taken in cycle {cycle} while read data is pending")
            address = values[self.index["s_axi_araddr"]]
            if not set(address) <= {"0", "1"}:
                raise Fault(f"{self.name}: s_axi_araddr is {address} at the read handshake in cycle {cycle}")
            # A read that a cfg reset dropped before its data leaves its address behind, so the last one taken
            # holds.
            self.address = int(address, 2)
        self.valid_before = valid

    def masked_bits(self):
        if self.offset not in MASKED_READS:
            return ()
        return tuple(READ_DATA_BITS - 1 - bit for bit in MASKED_READS[self.offset][1])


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
        read_data = [position for position, (port, _, _) in enumerate(ports) if port == "s_axi_rdata"][0]
        resets = Resets(ports)
        reads = Reads(ports, name)
        cycle = 0
        while True:
            lines = [first.readline(), second.readline()]
            ends = [line.startswith("end ") for line in lines]
            if any(ends) or not all(lines):
                break
            old, new = [split_line(line, cycle, ports, path) for line, path in zip(lines, paths)]
            reads.take(new, cycle)
            if lines[0] != lines[1]:
                masked = reads.masked_bits()
                differing = []
                for position, (port, _, direction) in enumerate(ports):
                    before, after = old[position], new[position]
                    if before == after:
                        continue
                    if direction == "input":
                        raise Fault(f"{name}: the replay drove {port} as {shown(before)} in cycle {cycle}, "
                                    f"the trace holds {shown(after)}")
                    if position == read_data and masked:
                        kept = [bit for bit in range(READ_DATA_BITS) if bit not in masked]
                        if all(before[bit] == after[bit] for bit in kept):
                            reads.differs = True
                            continue
                    differing.append((port, before, after))
                if differing:
                    port, before, after = differing[0]
                    also = f", {len(differing) - 1} more ports differ" if len(differing) > 1 else ""
                    print(f"DIFFERENCE {name}: first difference in cycle {cycle} at {port}: "
                          f"release 1.5 {shown(before)}, design {shown(after)}{also}")
                    for port, before, after in differing[1:4]:
                        print(f"DIFFERENCE {name}: cycle {cycle} at {port}: release 1.5 {shown(before)}, "
                              f"design {shown(after)}")
                    return None
            resets.take(new)
            cycle += 1
        reads.close()
        for side, line, end, path in zip(SIDES, lines, ends, paths):
            if not line:
                raise Fault(f"{name}: the trace from {side} stops after cycle {cycle - 1} without its end line")
            if not end:
                raise Fault(f"{name}: the trace from {side} runs on after the other one ended in cycle {cycle}")
            if line.split() != ["end", str(cycle)]:
                raise Fault(f"{name}: the trace from {side} ends at cycle {cycle} but counts {line.split()[1:]}")
        if cycle == 0:
            raise Fault(f"{name}: the traces hold no cycle")
        if not resets.start_in_reset:
            raise Fault(f"{name}: the traces begin after both resets were released")
        if reads.same_id:
            raise Fault(f"{name}: the ID read of cycle {reads.same_id[0]} has the same ID[1:0] on both sides, "
                        f"so the reference is not release 1.5 or the read is placed wrongly")
        return cycle, resets, reads


def bench_verdict(folder):
    status_path = os.path.join(folder, DESIGN, "bench.status")
    log_path = os.path.join(folder, DESIGN, "bench.txt")
    if not os.path.isfile(status_path) or not os.path.isfile(log_path):
        raise Fault("the testbench of the design left no status")
    lines = [line.strip() for line in open(log_path) if line.strip()]
    summary = [line for line in lines if line.startswith("bench:")]
    if not summary:
        raise Fault(f"the testbench of the design ended without its summary ({log_path})")
    failed = [line.split()[1] for line in lines if line.startswith("FAIL ")]
    return open(status_path).read().strip(), summary[-1], failed


def replay_verdict(folder, name, test):
    run_folder = os.path.join(folder, RELEASE, "runs", test)
    status_path = os.path.join(run_folder, "replay.status")
    log_path = os.path.join(run_folder, "replay.txt")
    if not os.path.isfile(status_path) or not os.path.isfile(log_path):
        raise Fault(f"{name}: the replay on {RELEASE} left no status ({run_folder})")
    status = open(status_path).read().strip()
    lines = [line.strip() for line in open(log_path) if line.strip()]
    replayed = [line for line in lines if line.startswith("REPLAY ")]
    if status != "0" or not replayed or " cycles from " not in replayed[-1]:
        raise Fault(f"{name}: the replay on {RELEASE} broke (status {status}"
                    f"{', ' + replayed[-1] if replayed else ''}, {log_path})")


def compare(arguments):
    folder = arguments.folder
    with open(arguments.design_file) as source:
        runs = load_runs(json.load(source))
    try:
        with open(os.path.join(folder, "sides.json")) as source:
            sides = json.load(source)
        expected_ports = [top_ports(sides[side]["top"]) for side in SIDES]
        status, summary, failed = bench_verdict(folder)
    except (Fault, OSError, KeyError, ValueError) as error:
        fault(error)

    equal = different = broken = 0
    cycles = 0
    core_alone = {}
    cfg_alone = {}
    reads = {offset: 0 for offset in MASKED_READS}
    differing = {offset: 0 for offset in MASKED_READS}
    for plusargs in runs:
        name = run_name(plusargs)
        test = test_name(plusargs)
        paths = [os.path.join(sides[side]["traces"], test + ".trace") for side in SIDES]
        try:
            replay_verdict(folder, name, test)
            result = compare_run(name, paths, expected_ports)
        except (Fault, OSError, ValueError) as error:
            print(f"FAULT {error}")
            broken += 1
            continue
        if result is None:
            different += 1
            continue
        run_cycles, resets, run_reads = result
        equal += 1
        cycles += run_cycles
        if resets.core_alone:
            core_alone[name] = resets.core_alone
        if resets.cfg_alone:
            cfg_alone[name] = resets.cfg_alone
        masked = []
        for offset, (register, _) in MASKED_READS.items():
            reads[offset] += run_reads.reads[offset]
            differing[offset] += run_reads.differing[offset]
            masked.append(f"{run_reads.differing[offset]} of {run_reads.reads[offset]} {register} reads")
        print(f"lockstep {name}: {run_cycles} cycles equal at every unmasked output, masked bits differ on "
              f"{' and '.join(masked)}")

    def listed(episodes):
        return ", ".join(f"{name} ({count})" for name, count in episodes.items()) or "none"

    print(f"RESETS core reset alone in mid-traffic: {listed(core_alone)}")
    print(f"RESETS cfg reset alone in mid-traffic: {listed(cfg_alone)}")
    print(f"bench {DESIGN}: {summary.split(':', 1)[1].strip()}{' (' + ' '.join(failed) + ')' if failed else ''}")
    for offset, (register, bits) in MASKED_READS.items():
        field = f"{register}[{bits[0]}:{bits[-1]}]" if len(bits) > 1 else f"{register}[{bits[0]}]"
        print(f"MASKED {register} (offset 0x{offset:02x}): {field} differs on {differing[offset]} of "
              f"{reads[offset]} reads")
    print(f"lockstep: {len(runs)} runs, {equal} equal over {cycles} cycles, {different} with a difference, "
          f"{broken} without a complete pair of traces")

    complete = equal == len(runs) and different == 0 and broken == 0
    covered = bool(core_alone) and bool(cfg_alone)
    if complete and not covered:
        print("FAULT the runs do not apply each reset alone in mid-traffic")
    bench_passes = status == "0" and not failed
    if complete and not bench_passes:
        print("FAULT the traces are equal but a testbench run failed")
    if complete and covered and bench_passes:
        print("PASS check_lockstep")
    else:
        print("FAIL check_lockstep")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("folder")
    setup.add_argument("--release", required=True)
    setup.add_argument("--design-file", required=True)
    setup.add_argument("--design", required=True)
    setup.add_argument("--defines", default="")
    setup.add_argument("--cell-models", required=True)
    setup.add_argument("--macro-models", nargs="+", required=True)
    setup.add_argument("--trace", required=True)
    setup.add_argument("--replay", required=True)
    check = commands.add_parser("compare")
    check.add_argument("folder")
    check.add_argument("--design-file", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
