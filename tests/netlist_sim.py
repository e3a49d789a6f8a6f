#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
KIT_SUFFIX = "_ASAP7_75t_R"


def fail(message):
    print(f"FAULT {message}")
    sys.exit(1)


def plain_name(name):
    return name.strip().lstrip("\\").replace("\\", "")


# CELL MODELS
# The kit's models carry the RVT suffix alone. A copy is written for every other threshold voltage that the
# netlist uses, with only the cell names changed.
def write_cell_models(model_dir, suffixes, folder):
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        fail(f"no cell models in {model_dir}")
    text = "".join(open(path).read() + "\n" for path in sources)
    outputs = {}
    for match in re.finditer(r"^module\s+(\w+)" + KIT_SUFFIX + r"\b(.*?)^endmodule", text, re.M | re.S):
        outputs[match.group(1)] = set(re.findall(r"^\s*output\s+(?:reg\s+)?(\w+)", match.group(2), re.M))
    files = []
    for suffix in sorted(suffixes):
        path = os.path.join(folder, f"cells{suffix}.v")
        with open(path, "w") as target:
            target.write(text.replace(KIT_SUFFIX, suffix))
        files.append(path)
    return files, outputs


# NETLIST
# Cells without connections (fillers, taps) have no function and are left out of the copy.
def read_netlist(source, target_path):
    instances = {}
    aliases = {}
    physical = {}
    statement = []
    with open(source) as netlist, open(target_path, "w") as target:
        for line in netlist:
            if not statement and re.match(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*$", line):
                master = line.split()[0]
                physical[master] = physical.get(master, 0) + 1
                continue
            target.write(line)
            if not statement and not line.strip():
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement).rstrip().rstrip(";")
            statement = []
            alias = re.match(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", text)
            if alias:
                aliases[alias.group(1)] = alias.group(2)
                continue
            match = INSTANCE.match(text)
            if not match or match.group(1) in KEYWORDS:
                continue
            pins = {pin: net for pin, net in PIN.findall(match.group(3))}
            instances[plain_name(match.group(2))] = (match.group(1), pins)
    return instances, aliases, physical


def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"chain report: {error}")
    for line in lines:
        header = re.match(r"^chain (\d+) clock (\S+) flops (\d+)$", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(plain_name(line))
        elif line.strip():
            fail(f"chain report line not understood: {line}")
    if not chains:
        fail(f"no chains in {path}")
    for number, chain in enumerate(chains):
        if chain["index"] != number:
            fail(f"chain {chain['index']} listed in place {number}")
    return chains


# POLARITY
# The trace runs from scan_out back to scan_in through buffers, inverters, the scan_out gate and the flops' QN
# to SI. Every flop and every inverter on the way inverts the shift data.
def trace_chain(index, instances, aliases, drivers):
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return net, list(reversed(flops)), inverters
        if net in aliases:
            net = aliases.pop(net)
            continue
        if net not in drivers:
            fail(f"chain {index}: net {net} has no driver")
        name, pin = drivers[net]
        if name in seen:
            fail(f"chain {index}: the trace meets {name} twice")
        seen.add(name)
        master, pins = instances[name]
        if master.startswith("SDF") and pin == "QN":
            flops.append(name)
            net = pins.get("SI", "")
        elif re.match(r"(INV|CKINV)", master):
            inverters += 1
            net = pins.get("A", "")
        elif re.match(r"(BUF|HB)", master):
            net = pins.get("A", "")
        elif master.startswith("AND2") and name.startswith("scan_out_gate_"):
            # the chain's end is gated with scan_en, which is 1 in shift
            net = pins.get("A", "")
        else:
            fail(f"chain {index}: {master} {name} on the shift path")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--sources", nargs="*", default=[])
    parser.add_argument("--chains")
    arguments = parser.parse_args()

    os.makedirs(arguments.folder, exist_ok=True)
    netlist_copy = os.path.join(arguments.folder, "netlist.v")
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    instances, aliases, physical = read_netlist(arguments.netlist, netlist_copy)
    suffixes = {re.search(r"_ASAP7_75t_\w+$", master).group(0) for master, _ in instances.values()
                if re.search(r"_ASAP7_75t_\w+$", master)}
    cell_files, outputs = write_cell_models(arguments.cell_models, suffixes, arguments.folder)
    print(f"netlist: {arguments.netlist}, {len(instances)} cells, "
          f"{sum(physical.values())} without function left out ({', '.join(sorted(physical))})")

    sources = list(arguments.sources)
    if arguments.chains:
        drivers = {}
        for name, (master, pins) in instances.items():
            base = re.sub(r"_ASAP7_75t_\w+$", "", master)
            for pin, net in pins.items():
                if pin in outputs.get(base, ()):
                    drivers[net] = (name, pin)

        chains = read_chains(arguments.chains)
        package = os.path.join(arguments.folder, "scan_chains_pkg.sv")
        lengths, divides, inverting = [], [], []
        for chain in chains:
            start, flops, inverters = trace_chain(chain["index"], instances, dict(aliases), drivers)
            if chain["clock"] not in ("clk_core", "clk_cfg"):
                fail(f"chain {chain['index']} on clock {chain['clock']}")
            if chain["length"] != len(chain["flops"]):
                print(f"chain {chain['index']}: the report gives {chain['length']} flops and lists "
                      f"{len(chain['flops'])}")
            order = "as in the report" if flops == chain["flops"] else "not as in the report"
            print(f"chain {chain['index']}: {chain['clock']}, {chain['length']} flops in the report, "
                  f"{len(flops)} flops and {inverters} inverters from {start} in the netlist, {order}")
            lengths.append(chain["length"])
            divides.append(2 if chain["clock"] == "clk_cfg" else 1)
            inverting.append((len(flops) + inverters) % 2)
        with open(package, "w") as target:
            target.write(f"// Written by tests/netlist_sim.py from {arguments.chains} and {arguments.netlist}.\n")
            target.write("package scan_chains_pkg;\n")
            target.write(f"  localparam int CHAINS = {len(chains)};\n")
            target.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
            target.write(f"  localparam int DIVIDE [CHAINS] = '{{{', '.join(map(str, divides))}}};\n")
            target.write(f"  localparam bit INVERTING [CHAINS] = '{{{', '.join(map(str, inverting))}}};\n")
            target.write("endpackage\n")
        sources.insert(0, package)

    with open(os.path.join(arguments.folder, "files.f"), "w") as target:
        for path in cell_files + [netlist_copy] + sources:
            target.write(os.path.abspath(path) + "\n")


if __name__ == "__main__":
    main()
