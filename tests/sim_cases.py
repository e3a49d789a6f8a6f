#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def fail(message):
    print(f"FAULT {message}")
    sys.exit(1)


def chain_flops(report):
    chains = []
    for line in open(report):
        if line.startswith("chain "):
            chains.append([])
        elif line.startswith("  "):
            chains[-1].append(line.strip().replace("\\", ""))
    return chains


def instance_name(line):
    match = re.match(r"^\s*\w+\s+(\\\S+|\S+)\s*\(", line)
    return match.group(1).lstrip("\\") if match else None


# Each instance statement is copied as it stands, except the pins that a change names.
def rewrite_pins(netlist, target, changes):
    done = set()
    current = None
    with open(netlist) as source, open(target, "w") as copy:
        for line in source:
            name = instance_name(line)
            if name is not None:
                current = name
            for (instance, pin), net in changes.items():
                if instance == current:
                    line, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", line)
                    if count:
                        done.add((instance, pin))
            if line.rstrip().endswith(";"):
                current = None
            copy.write(line)
    missing = set(changes) - done
    if missing:
        fail(f"no pin {', '.join(f'{instance}/{pin}' for instance, pin in sorted(missing))} in {netlist}")


def net_of(netlist, instance, pin):
    current = None
    for line in open(netlist):
        name = instance_name(line)
        if name is not None:
            current = name
        if current == instance:
            match = re.search(r"\." + pin + r"\(([^()]*)\)", line)
            if match:
                return match.group(1).strip()
        if line.rstrip().endswith(";"):
            current = None
    fail(f"no pin {instance}/{pin} in {netlist}")


def swap(arguments):
    chains = chain_flops(arguments.report)
    flops = []
    for place in (arguments.first, arguments.second):
        chain, position = (int(number) for number in place.split(":"))
        flops.append(chains[chain][position])
    nets = [net_of(arguments.netlist, flop, "SI") for flop in flops]
    rewrite_pins(arguments.netlist, arguments.target, {(flops[0], "SI"): nets[1], (flops[1], "SI"): nets[0]})
    print(f"scan inputs of {flops[0]} ({nets[0]}) and {flops[1]} ({nets[1]}) swapped")


def one_instance(netlist, pattern):
    names = set()
    for line in open(netlist):
        name = instance_name(line)
        if name and fnmatch.fnmatchcase(name, pattern):
            names.add(name)
    if len(names) != 1:
        fail(f"{pattern} matches {len(names)} instances")
    return names.pop()


def cut(arguments):
    name = one_instance(arguments.netlist, arguments.instance)
    rewrite_pins(arguments.netlist, arguments.target, {(name, arguments.pin): ""})
    print(f"pin {arguments.pin} of {name} left open")


def tie(arguments):
    name = one_instance(arguments.netlist, arguments.instance)
    rewrite_pins(arguments.netlist, arguments.target, {(name, arguments.pin): f"1'b{arguments.value}"})
    print(f"pin {arguments.pin} of {name} tied to {arguments.value}")


# A cluster's tie cells are given each other's net, so its spare flops' tie nets carry the other value.
def ties(arguments):
    cluster = arguments.cluster
    changes = {(f"spare_{cluster}_tielo", "L"): f"spare_{cluster}_high",
               (f"spare_{cluster}_tiehi", "H"): f"spare_{cluster}_low"}
    rewrite_pins(arguments.netlist, arguments.target, changes)
    print(f"tie cells of spare cluster {cluster} swapped")


SPARE_FLOP = re.compile(r"spare_\d+_flop_\d+")


# A spare in a change's name list stands for a register and is passed over.
def spare(arguments):
    count = 0
    for line in open(arguments.netlist):
        name = instance_name(line)
        if name is not None and SPARE_FLOP.fullmatch(name):
            count += 1
    used = set()
    if arguments.name_list:
        used = {line.split()[0] for line in open(arguments.name_list) if line.strip()}
    spares = [name for flops in chain_flops(arguments.report) for name in flops if SPARE_FLOP.fullmatch(name)]
    if count and not spares:
        fail(f"{arguments.netlist} holds {count} spare flops and {arguments.report} lists none")
    free = [name for name in spares if name not in used]
    if spares and not free:
        fail(f"every spare flop of {arguments.report} is in {arguments.name_list}")
    if free:
        print(free[0])


def chain_of(arguments):
    places = [(index, name) for index, flops in enumerate(chain_flops(arguments.report)) for name in flops
              if fnmatch.fnmatchcase(name, arguments.instance)]
    if len(places) != 1:
        fail(f"{arguments.instance} matches {len(places)} flops in {arguments.report}")
    print(places[0][0])


def length(arguments):
    text = open(arguments.report).read()
    header = re.search(rf"^chain {arguments.chain} clock \S+ flops (\d+)$", text, re.M)
    if not header:
        fail(f"no chain {arguments.chain} in {arguments.report}")
    flops = int(header.group(1)) + arguments.difference
    text = text[:header.start(1)] + str(flops) + text[header.end(1):]
    open(arguments.target, "w").write(text)
    print(f"chain {arguments.chain} given as {flops} flops instead of {header.group(1)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("swap", help="swap the scan inputs of two flops, each given as CHAIN:POSITION")
    command.add_argument("netlist")
    command.add_argument("report")
    command.add_argument("target")
    command.add_argument("first")
    command.add_argument("second")
    command.set_defaults(run=swap)

    command = commands.add_parser("cut", help="leave one pin of one instance open")
    command.add_argument("netlist")
    command.add_argument("target")
    command.add_argument("instance")
    command.add_argument("pin")
    command.set_defaults(run=cut)

    command = commands.add_parser("tie", help="tie one pin of one instance to a constant")
    command.add_argument("netlist")
    command.add_argument("target")
    command.add_argument("instance")
    command.add_argument("pin")
    command.add_argument("value", choices=("0", "1"))
    command.set_defaults(run=tie)

    command = commands.add_parser("ties", help="swap the nets of one spare cluster's tie cells")
    command.add_argument("netlist")
    command.add_argument("target")
    command.add_argument("cluster", type=int)
    command.set_defaults(run=ties)

    command = commands.add_parser("spare", help="print the report's first spare flop, or nothing without spares")
    command.add_argument("netlist")
    command.add_argument("report")
    command.add_argument("name_list", nargs="?")
    command.set_defaults(run=spare)

    command = commands.add_parser("chain", help="print the chain of one flop of the report")
    command.add_argument("report")
    command.add_argument("instance")
    command.set_defaults(run=chain_of)

    command = commands.add_parser("length", help="give one chain a wrong length in a copy of the report")
    command.add_argument("report")
    command.add_argument("target")
    command.add_argument("chain", type=int)
    command.add_argument("difference", type=int)
    command.set_defaults(run=length)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
