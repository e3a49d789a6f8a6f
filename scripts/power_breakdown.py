"""Power of a routed design by groups of instances, from the sign-off's power table and the routed netlist.

usage: power_breakdown.py INSTANCES_TSV NETLIST ACTIVITY_TCL [CLOCK_HZ]
"""
import collections
import re
import sys

if len(sys.argv) not in (4, 5):
    sys.exit(__doc__)
instances_path, netlist_path, activity_path = sys.argv[1:4]
clock_hz = float(sys.argv[4]) if len(sys.argv) == 5 else 850e6

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
UNITS = ["u_ingest", "u_context_rf", "u_subdivide", "u_stack", "u_divide_snap", "u_repair", "u_ring", "u_regs",
         "u_clock_reset"]

# POWER TABLE
power = {}
cells = {}
with open(instances_path) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"unexpected header in {instances_path}: {header}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"{instances_path}:{number}: unparsed line")
        name, cell = fields[0], fields[1]
        cells[name] = cell
        power[name] = [float(value) for value in fields[2:]]

# NETLIST
instance_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
drivers = {}
loads = collections.defaultdict(list)
pins_of = {}
with open(netlist_path) as netlist:
    text = netlist.read()
body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign"):
        continue
    match = instance_pattern.match(statement)
    if not match:
        sys.exit(f"unparsed netlist statement: {statement[:80]}")
    cell, name, connections = match.groups()
    name = name.lstrip("\\").strip()
    pins = {pin: net.strip().lstrip("\\") for pin, net in pin_pattern.findall(connections)}
    pins_of[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))

missing = [name for name in power if name not in pins_of and not cells[name].startswith(("FILLER", "TAPCELL", "DECAP"))]
if missing:
    sys.exit(f"{len(missing)} powered instances are not in the netlist, first {missing[0]}")

# ACTIVITY
# Toggle rate of each flop's output, from the activity that the power was computed with.
activity = {}
activity_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(activity_path) as file:
    for line in file:
        match = activity_pattern.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))


def is_flop(cell):
    return cell.startswith(("SDF", "DFF", "ASYNC"))


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


# CLOCK NETWORK
# Walk up from each flop's clock pin through buffers to a clock gate or a port.
def clock_source(net, seen=0):
    while net in drivers and seen < 64:
        name, _ = drivers[net]
        cell = pins_of[name][0]
        if cell.startswith("ICG"):
            return "gate", name
        pins = pins_of[name][1]
        if "A" not in pins:
            return "other", name
        net = pins["A"]
        seen += 1
    return "port", net


gated_by = {}
for name, (cell, pins) in pins_of.items():
    if is_flop(cell) and "CLK" in pins:
        gated_by[name] = clock_source(pins["CLK"])

clock_cells = set()
for net, (name, pin) in drivers.items():
    pass
for name, (cell, pins) in pins_of.items():
    if name.startswith(("clkbuf_", "clk_core_", "clk_cfg_")) or cell.startswith("ICG"):
        clock_cells.add(name)

# LOGIC CONES
# Each gate belongs to the unit of the registers that its output reaches first.
unit_of_gate = {}
frontier = collections.deque()
for name, (cell, pins) in pins_of.items():
    if is_flop(cell) or cell.startswith(("fakeram", "ICG")):
        unit = unit_of(name) or "top"
        for pin, net in pins.items():
            if pin in OUTPUTS or pin in ("CLK", "clk"):
                continue
            frontier.append((net, unit))
while frontier:
    net, unit = frontier.popleft()
    if net not in drivers:
        continue
    name, _ = drivers[net]
    cell, pins = pins_of[name]
    if is_flop(cell) or cell.startswith(("fakeram", "ICG")) or name in unit_of_gate or name in clock_cells:
        continue
    unit_of_gate[name] = unit
    for pin, input_net in pins.items():
        if pin not in OUTPUTS:
            frontier.append((input_net, unit))

# GROUPS
groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
flop_toggles = collections.defaultdict(list)


def add(group, name):
    entry = groups[group]
    entry[0] += 1
    for index in range(4):
        entry[index + 1] += power[name][index]


for name, cell in cells.items():
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if cell.startswith("fakeram"):
        add("SRAM", name)
    elif cell.startswith("ICG"):
        add("clock gates", name)
    elif name.startswith("clkbuf_leaf_"):
        add("clock tree leaf buffers", name)
    elif name.startswith("clkbuf_"):
        add("clock tree trunk buffers", name)
    elif name.startswith(("clk_core_", "clk_cfg_")):
        add("clock root delay and divider buffers", name)
    elif is_flop(cell):
        kind, _ = gated_by.get(name, ("port", None))
        unit = unit_of(name) or "top"
        state = "gated" if kind == "gate" else "ungated"
        add(f"flops {unit} {state}", name)
        qn = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if qn is not None:
            flop_toggles[f"{unit} {state}"].append(qn / clock_hz)
    elif re.match(r"hold\d+$", name) or cell.startswith("HB"):
        add("hold buffers", name)
    elif re.match(r"(input|output)\d+$", name):
        add("port buffers", name)
    elif name.startswith(("scan_enable_buffer", "scan_out")):
        add("scan enable and scan output buffers", name)
    else:
        unit = unit_of_gate.get(name, "unreached")
        add(f"logic {unit}", name)

total = [sum(entry[index] for entry in groups.values()) for index in range(5)]
print(f"{'group':48s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s} {'share':>6s}")
logic_total = total[4] - groups["SRAM"][4]
for group in sorted(groups, key=lambda key: -groups[key][4]):
    entry = groups[group]
    print(f"{group:48s} {entry[0]:7d} {entry[1] * 1e3:9.3f} {entry[2] * 1e3:9.3f} {entry[3] * 1e3:9.3f} "
          f"{sum(entry[1:4]) * 1e3:9.3f} {100 * sum(entry[1:4]) / logic_total if group != 'SRAM' else 0:5.1f}%")
print(f"{'all but the SRAMs':48s} {total[0] - groups['SRAM'][0]:7d} {'':9s} {'':9s} {'':9s} {logic_total * 1e3:9.3f}")

# SLVT
slvt = [name for name, cell in cells.items()
        if cell.endswith("_ASAP7_75t_SL") and not cell.startswith(("FILLER", "TAPCELL", "DECAP"))]
slvt_power = sum(sum(power[name][:3]) for name in slvt)
slvt_leak = sum(power[name][2] for name in slvt)
print(f"SLVT cells {len(slvt)}, {slvt_power * 1e3:.3f} mW, of it leakage {slvt_leak * 1e3:.3f} mW")
leak = sum(power[name][2] for name in cells)
print(f"leakage of all cells {leak * 1e3:.3f} mW")

# FLOP ACTIVITY
print("flop output toggles per clock cycle (median, share of flops under 0.05)")
for key in sorted(flop_toggles):
    rates = sorted(flop_toggles[key])
    quiet = sum(1 for rate in rates if rate < 0.05)
    print(f"  {key:36s} {len(rates):6d} flops, median {rates[len(rates) // 2]:.4f}, under 0.05: {quiet}")
