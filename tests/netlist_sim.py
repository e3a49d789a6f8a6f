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
# Cells without connections (fillers, taps) have no function and are left out of the copy. Flop cells can be
# written as another model, which leaves the names that are read back unchanged.
def read_netlist(source, target_path, module_suffix="", flop_model=""):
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
            if module_suffix:
                line = re.sub(r"^(\s*module\s+\w+)", r"\g<1>" + module_suffix, line)
            if flop_model:
                target.write(re.sub(r"^(\s*)DFFHQN\w+", r"\g<1>" + flop_model, line))
            else:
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


# SPARE FLOPS
# A spare flop has D on a tie net of its own cluster and no register in the synthesized netlist. A metal-only
# change that uses one carries a name list, one line a spare, naming the spare and its register.
SPARE_FLOP = re.compile(r"spare_(\d+)_flop_\d+")


def spare_flops(instances):
    spares = {}
    for name, (master, _) in instances.items():
        match = SPARE_FLOP.fullmatch(name)
        if not match:
            continue
        if not master.startswith("SDF"):
            fail(f"spare flop {name} is a {master}, not a scan flop")
        spares[name] = match.group(1)
    return spares


def read_spare_map(path):
    spare_map = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"name list: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not SPARE_FLOP.fullmatch(fields[0]):
            fail(f"name list {path} line {number} not understood: {line}")
        if fields[0] in spare_map:
            fail(f"name list {path} gives {fields[0]} twice")
        spare_map[fields[0]] = plain_name(fields[1])
    if not spare_map:
        fail(f"no spare in the name list {path}")
    return spare_map


def tied_value(name, cluster, pins):
    net = plain_name(pins.get("D", ""))
    ties = {f"spare_{cluster}_low": 0, f"spare_{cluster}_high": 1}
    if net not in ties:
        fail(f"spare flop {name} has D on {net or 'no net'}, not on spare_{cluster}_low or spare_{cluster}_high, "
             f"and is in no name list")
    return ties[net]


# POLARITY
# The trace runs from scan_out back to scan_in through buffers, inverters, the scan_out gate and the flops' QN
# to SI. Every flop and every inverter on the way inverts the shift data. For each flop it also counts the
# inverters between its QN and scan_out.
def trace_chain(index, instances, aliases, drivers):
    net = f"scan_out[{index}]"
    flops = []
    inverters_after = []
    inverters = 0
    seen = set()
    while True:
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return net, list(reversed(flops)), inverters, list(reversed(inverters_after))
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
            inverters_after.append(inverters)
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


def output_drivers(instances, outputs):
    drivers = {}
    for name, (master, pins) in instances.items():
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        for pin, net in pins.items():
            if pin in outputs.get(base, ()):
                drivers[net] = (name, pin)
    return drivers


# CAPTURE REFERENCE
# Registers are matched by instance name, and a spare in the name list by its register there. Every other chain
# flop that is not a spare must be a register of the synthesized netlist, and every register of that netlist a
# flop of the routed one, in a chain or held out of the chains. A spare that is not listed is compared with its
# tie. Clock gates hold no state across the capture, because their latches are open while the clock is low.
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
KIT_CELL = re.compile(r"_ASAP7_75t_\w+$")


def match_registers(chains, instances, reference, spares, spare_map):
    chain_flops = set()
    registers = {}
    tied = {}
    for chain in chains:
        index = chain["index"]
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {index}: the report gives {chain['length']} flops and lists {len(chain['flops'])}")
        if chain["traced"] != chain["flops"]:
            position = next((place for place, (traced, listed) in enumerate(zip(chain["traced"], chain["flops"]))
                             if traced != listed), min(len(chain["traced"]), len(chain["flops"])))
            fail(f"chain {index}: the netlist leaves the report's order at position {position}")
        for name in chain["flops"]:
            if name in spares and name not in spare_map:
                tied[name] = tied_value(name, spares[name], instances[name][1])
                continue
            register = spare_map.get(name, name)
            master = reference.get(register, ("", {}))[0]
            if name in spare_map and not master.startswith("DFFHQN"):
                fail(f"chain {index}: spare flop {name} is listed for {register}, which is no register of the "
                     f"synthesized netlist")
            if not master.startswith("DFFHQN"):
                fail(f"chain {index}: flop {name} has no register in the synthesized netlist")
            registers[name] = register
        chain_flops.update(chain["flops"])

    unused = sorted(set(spare_map) - set(registers))
    if unused:
        fail(f"the name list gives {', '.join(unused)}, which are no spare flops in the chains")
    matched = {}
    for name, register in registers.items():
        if register in matched:
            fail(f"register {register} is matched by both {matched[register]} and {name}")
        matched[register] = name

    held = []
    for name, (master, _) in sorted(reference.items()):
        if not FLOP.match(master):
            continue
        if not master.startswith("DFFHQN"):
            fail(f"register {name} of the synthesized netlist is a {master}, which the capture can't load")
        if name in matched:
            continue
        if not instances.get(name, ("", {}))[0].startswith("DFFHQN"):
            fail(f"register {name} of the synthesized netlist has no flop in the routed netlist")
        held.append(name)
    for name, (master, _) in instances.items():
        if FLOP.match(master) and name not in chain_flops and name not in held:
            fail(f"flop {name} of the routed netlist is in no chain and not in the synthesized netlist")

    macros = sorted((name, master) for name, (master, _) in instances.items() if not KIT_CELL.search(master))
    reference_macros = sorted((name, master) for name, (master, _) in reference.items()
                              if not KIT_CELL.search(master))
    if macros != reference_macros:
        fail(f"the macros differ: {len(macros)} in the routed netlist, {len(reference_macros)} in the synthesized")
    return held, [name for name, _ in macros], registers, tied


# A chain's clock is watched at its first flop whose clock in the synthesized netlist comes from no clock gate.
# Spares are passed over, because the bench watches the same name in both netlists.
def ungated_flop(chain, reference, reference_drivers, registers):
    for name in chain["flops"]:
        if registers.get(name) != name:
            continue
        net = reference[name][1].get("CLK", "")
        while net in reference_drivers:
            driver, _ = reference_drivers[net]
            master, pins = reference[driver]
            if master.startswith("ICG"):
                break
            if not re.match(r"(BUF|HB|INV|CKINV)", master):
                return name
            net = pins.get("A", "")
        else:
            return name
    fail(f"chain {chain['index']}: every flop but the spares is behind a clock gate")


def escaped(name):
    return "\\" + name + " "


def bit_list(values):
    rows = [", ".join(map(str, values[start:start + 64])) for start in range(0, len(values), 64)]
    return "'{\n      " + ",\n      ".join(rows) + "}"


def string_list(names):
    return "'{\n      " + ",\n      ".join(f'"{name}"' for name in names) + "}"


def write_capture_files(folder, note, chains, held, macros, clock_flops, registers, tied):
    flops = [name for chain in chains for name in chain["flops"]]
    listed = [name for name, register in registers.items() if name != register]
    first, load_invert, unload_invert = [], [], []
    for chain in chains:
        first.append(len(load_invert))
        length = len(chain["flops"])
        for position, after in enumerate(chain["inverters_after"]):
            before = chain["inverters"] - after
            load_invert.append((before + position + 1) % 2)
            unload_invert.append((after + length - 1 - position) % 2)

    package = os.path.join(folder, "scan_capture_pkg.sv")
    with open(package, "w") as target:
        target.write(f"// Written by tests/netlist_sim.py from {note}.\n")
        target.write("package scan_capture_pkg;\n")
        target.write(f"  localparam int FLOPS = {len(flops)};\n")
        target.write(f"  localparam int HELD = {len(held)};\n")
        target.write(f"  localparam int TIED_SPARES = {len(tied)};\n")
        target.write(f"  localparam int LISTED_SPARES = {len(listed)};\n")
        target.write(f"  localparam int FIRST [{len(chains)}] = '{{{', '.join(map(str, first))}}};\n")
        target.write(f"  localparam bit LOAD_INVERT [FLOPS] = {bit_list(load_invert)};\n")
        target.write(f"  localparam bit UNLOAD_INVERT [FLOPS] = {bit_list(unload_invert)};\n")
        target.write(f"  localparam bit TIED [FLOPS] = {bit_list([int(name in tied) for name in flops])};\n")
        target.write(f"  localparam bit TIED_QN [FLOPS] = {bit_list([1 - tied.get(name, 1) for name in flops])};\n")
        target.write(f"  localparam string FLOP_NAME [FLOPS] = {string_list(flops)};\n")
        target.write(f"  localparam string HELD_NAME [HELD] = {string_list(held)};\n")
        target.write(f"  localparam int MACROS = {len(macros)};\n")
        target.write(f"  localparam string MACRO_NAME [MACROS] = {string_list(macros)};\n")
        target.write("endpackage\n")

    # The synthesized netlist's flops are a plain model, whose state the bench writes. Forcing the kit model's
    # nets instead also clocked SRAMs at the load and changed their read data.
    model = os.path.join(folder, "reference_flop.sv")
    with open(model, "w") as target:
        target.write(f"// Written by tests/netlist_sim.py from {note}.\n")
        target.write("module reference_flop (output logic QN, input logic D, input logic CLK);\n")
        target.write("  always @(posedge CLK) QN <= !D;\n")
        target.write("endmodule\n")

    # Each netlist runs on its own and has its own access tasks under the same names. The synthesized netlist
    # has nothing for a tied spare, and a listed spare is its register there.
    for scope in ("dut", "reference"):
        with open(os.path.join(folder, f"scan_capture_{scope}.svh"), "w") as target:
            target.write(f"// Written by tests/netlist_sim.py from {note}.\n")
            target.write(f"wire [{len(chains) - 1}:0] chain_clock;\n")
            for chain, name in zip(chains, clock_flops):
                target.write(f"assign chain_clock[{chain['index']}] = {scope}.{escaped(name)}.CLK;\n")

            target.write("\ntask automatic read_flops(ref logic state [FLOPS]);\n")
            for index, name in enumerate(flops):
                if scope == "dut":
                    target.write(f"  state[{index}] = {scope}.{escaped(name)}.QN;\n")
                elif name in registers:
                    target.write(f"  state[{index}] = {scope}.{escaped(registers[name])}.QN;\n")
            target.write("endtask\n")

            # The read data is drawn afresh or is the inverse of the last.
            target.write("\ntask automatic fill_memories(bit invert);\n")
            for index, name in enumerate(macros):
                memory = f"{scope}.{escaped(name)}"
                target.write(f"  for (int address = 0; address < $size({memory}.memory); address++) begin\n")
                target.write(f"    {memory}.memory[address] = random_memory_word();\n")
                target.write("  end\n")
                target.write(f"  read_word[{index}] = invert ? ~read_word[{index}] : random_memory_word();\n")
                target.write(f"  {memory}.rd_out = read_word[{index}];\n")
            target.write("endtask\n")

            if scope == "dut":
                target.write("\ntask automatic read_held(ref logic state [HELD]);\n")
                for index, name in enumerate(held):
                    target.write(f"  state[{index}] = {scope}.{escaped(name)}.QN;\n")
                target.write("endtask\n")
                continue

            target.write("\ntask automatic read_data(ref logic state [FLOPS]);\n")
            for index, name in enumerate(flops):
                if name in registers:
                    target.write(f"  state[{index}] = {scope}.{escaped(registers[name])}.D;\n")
            target.write("endtask\n")

            target.write("\ntask automatic load(const ref logic state [FLOPS + HELD]);\n")
            for index, name in enumerate(flops + held):
                if name not in tied:
                    target.write(f"  {scope}.{escaped(registers.get(name, name))}.QN = state[{index}];\n")
            target.write("endtask\n")

            target.write("\ntask automatic invert_read_data(int macro);\n")
            target.write("  case (macro)\n")
            for index, name in enumerate(macros):
                memory = f"{scope}.{escaped(name)}"
                target.write(f"    {index}: {memory}.rd_out = ~{memory}.rd_out;\n")
            target.write("  endcase\n")
            target.write("endtask\n")
    return package, model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--sources", nargs="*", default=[])
    parser.add_argument("--chains")
    parser.add_argument("--reference", help="synthesized netlist without scan, for the capture test")
    parser.add_argument("--spare-map", help="name list of a metal-only change, from used spare flops to registers")
    arguments = parser.parse_args()
    if arguments.reference and not arguments.chains:
        parser.error("--reference needs --chains")
    if arguments.spare_map and not arguments.reference:
        parser.error("--spare-map needs --reference")

    os.makedirs(arguments.folder, exist_ok=True)
    netlist_copy = os.path.join(arguments.folder, "netlist.v")
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    instances, aliases, physical = read_netlist(arguments.netlist, netlist_copy)
    masters = [master for master, _ in instances.values()]
    spares = spare_flops(instances)
    print(f"netlist: {arguments.netlist}, {len(instances)} cells, "
          f"{sum(physical.values())} without function left out ({', '.join(sorted(physical))})")

    # The synthesized netlist's module is renamed, so that one bench can hold either netlist.
    if arguments.reference:
        reference_copy = os.path.join(arguments.folder, "reference.v")
        if not os.path.isfile(arguments.reference):
            fail(f"no netlist {arguments.reference}")
        reference, _, _ = read_netlist(arguments.reference, reference_copy, module_suffix="_reference",
                                       flop_model="reference_flop")
        masters += [master for master, _ in reference.values()]
        print(f"reference: {arguments.reference}, {len(reference)} cells")

    suffixes = {KIT_CELL.search(master).group(0) for master in masters if KIT_CELL.search(master)}
    cell_files, outputs = write_cell_models(arguments.cell_models, suffixes, arguments.folder)

    sources = list(arguments.sources)
    if arguments.chains:
        drivers = output_drivers(instances, outputs)
        chains = read_chains(arguments.chains)
        package = os.path.join(arguments.folder, "scan_chains_pkg.sv")
        lengths, divides, inverting, spare_counts = [], [], [], []
        for chain in chains:
            start, flops, inverters, inverters_after = trace_chain(chain["index"], instances, dict(aliases),
                                                                   drivers)
            chain["traced"] = flops
            chain["inverters"] = inverters
            chain["inverters_after"] = inverters_after
            if chain["clock"] not in ("clk_core", "clk_cfg"):
                fail(f"chain {chain['index']} on clock {chain['clock']}")
            if chain["length"] != len(chain["flops"]):
                print(f"chain {chain['index']}: the report gives {chain['length']} flops and lists "
                      f"{len(chain['flops'])}")
            order = "as in the report" if flops == chain["flops"] else "not as in the report"
            spare_counts.append(sum(name in spares for name in chain["flops"]))
            print(f"chain {chain['index']}: {chain['clock']}, {chain['length']} flops in the report "
                  f"({spare_counts[-1]} spare), {len(flops)} flops and {inverters} inverters from {start} in the "
                  f"netlist, {order}")
            lengths.append(chain["length"])
            divides.append(2 if chain["clock"] == "clk_cfg" else 1)
            inverting.append((len(flops) + inverters) % 2)

        # Every spare flop of the netlist must be flushed with the chains.
        outside = sorted(set(spares) - {name for chain in chains for name in chain["flops"]})
        if outside:
            fail(f"spare flop {outside[0]} and {len(outside) - 1} more of the netlist are in no chain of the report")
        print(f"chains: {len(chains)}, {sum(lengths)} flops in the report, {sum(spare_counts)} of them spare")
        with open(package, "w") as target:
            target.write(f"// Written by tests/netlist_sim.py from {arguments.chains} and {arguments.netlist}.\n")
            target.write("package scan_chains_pkg;\n")
            target.write(f"  localparam int CHAINS = {len(chains)};\n")
            target.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
            target.write(f"  localparam int DIVIDE [CHAINS] = '{{{', '.join(map(str, divides))}}};\n")
            target.write(f"  localparam bit INVERTING [CHAINS] = '{{{', '.join(map(str, inverting))}}};\n")
            target.write(f"  localparam int SPARES [CHAINS] = '{{{', '.join(map(str, spare_counts))}}};\n")
            target.write("endpackage\n")
        sources.insert(0, package)

    # FILE LISTS
    # With a reference, files.f runs the routed netlist and reference.f the synthesized one afterwards, from the
    # record that the first run writes.
    lists = {"files.f": ([], [netlist_copy], sources)}
    if arguments.reference:
        spare_map = read_spare_map(arguments.spare_map) if arguments.spare_map else {}
        held, macros, registers, tied = match_registers(chains, instances, reference, spares, spare_map)
        reference_drivers = output_drivers(reference, outputs)
        clock_flops = [ungated_flop(chain, reference, reference_drivers, registers) for chain in chains]
        note = f"{arguments.chains}, {arguments.netlist} and {arguments.reference}"
        if arguments.spare_map:
            note += f" with {arguments.spare_map}"
        package, model = write_capture_files(arguments.folder, note, chains, held, macros, clock_flops, registers,
                                             tied)
        folder = os.path.abspath(arguments.folder)
        record = os.path.join(folder, "capture_record.txt")
        if os.path.exists(record):
            os.remove(record)
        options = [f"+incdir+{folder}", f"+capture_record={record}"]
        lists["files.f"] = (options, [netlist_copy], sources[:1] + [package] + sources[1:])
        lists["reference.f"] = (options + ["+define+REFERENCE_NETLIST"], [reference_copy],
                                sources[:1] + [package, model] + sources[1:])
        listed = sum(name != register for name, register in registers.items())
        print(f"reference: {len(registers) - listed} chain flops and {len(held)} held registers "
              f"({', '.join(held)}) matched by name, {listed} spare flops by the name list, {len(macros)} macros")
        print(f"reference: {len(tied)} spare flops to compare with their tie, {sum(tied.values())} of them tied high")
    elif os.path.exists(os.path.join(arguments.folder, "reference.f")):
        os.remove(os.path.join(arguments.folder, "reference.f"))

    for name, (options, netlists, files) in lists.items():
        with open(os.path.join(arguments.folder, name), "w") as target:
            for line in options + [os.path.abspath(path) for path in cell_files + netlists + files]:
                target.write(line + "\n")


if __name__ == "__main__":
    main()
