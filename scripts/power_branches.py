#!/usr/bin/env python3
# usage: scripts/power_branches.py NETLIST.v DIR [WINDOW...]
#   DIR holds WINDOW.instances.txt and WINDOW.gates.txt from scripts/power_instances.tcl
import collections
import re
import sys

netlist = sys.argv[1]
folder = sys.argv[2]
windows = sys.argv[3:] or ["full_load", "partial", "partial_quiet", "idle"]
focus = "partial" if "partial" in windows else windows[0]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTERS = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# netlist
masters = {}
pins = collections.defaultdict(dict)
loads = collections.defaultdict(list)
drivers = {}
ports = {}
with open(netlist) as file:
    text = file.read()
for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
    name = clean(match.group(5))
    if match.group(2):
        for bit in range(int(match.group(4)), int(match.group(3)) + 1):
            ports[f"{name}[{bit}]"] = match.group(1)
    else:
        ports[name] = match.group(1)
for statement in text.split(";"):
    match = re.match(r"\s*(\w+_ASAP7_\w+|fake\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        continue
    master, instance = match.group(1), clean(match.group(2))
    masters[instance] = master
    for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+\s)|[^()]*?)\)", match.group(3)):
        net = clean(net)
        if not net:
            continue
        pins[instance][pin] = net
        if pin in OUTPUT_PINS or (master.startswith("fake") and "out" in pin):
            drivers[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))

# clock network from clk: buffers, gates and the registers on each gate
parent = {}
gate_of = {}
registers_of = collections.defaultdict(list)
clock_cells = set()
stack = [("clk", None)]
while stack:
    net, gate = stack.pop()
    for instance, pin in loads[net]:
        master = masters[instance]
        if master.startswith("ICG") and pin == "CLK":
            clock_cells.add(instance)
            parent[instance] = gate
            stack.append((pins[instance]["GCLK"], instance))
        elif BUFFERS.match(master) and pin == "A":
            clock_cells.add(instance)
            gate_of[instance] = gate
            output = pins[instance].get("Y")
            if output:
                stack.append((output, gate))
        elif REGISTERS.match(master) and pin == "CLK":
            registers_of[gate].append(instance)
            gate_of[instance] = gate


# buffers and inverters on a data path from a net up to the next register or port
def path_cells(net, seen):
    found = []
    for instance, pin in loads[net]:
        if instance in seen or not BUFFERS.match(masters[instance]) or instance in clock_cells:
            continue
        seen.add(instance)
        found.append(instance)
        output = pins[instance].get("Y")
        if output:
            found += path_cells(output, seen)
    return found


# through bus: port paths, crossing and registers
bus_registers = {instance for instance in masters if instance.startswith("u_credit_pipe.")}
bus_gates = {instance for instance in bus_registers if masters[instance].startswith("ICG")}
bus_flops = bus_registers - bus_gates
seen = set()
bus_path = {}
for port, direction in ports.items():
    if port.startswith("credit_in"):
        for instance in path_cells(port, seen):
            bus_path[instance] = "in"
for flop in sorted(bus_flops):
    stage = "crossing" if ".stage1" in flop else "out"
    for pin in ("QN", "Q"):
        if pin in pins[flop]:
            for instance in path_cells(pins[flop][pin], seen):
                bus_path[instance] = stage
bus_branch = {instance for instance, gate in gate_of.items() if gate in bus_gates}


def kind(instance):
    master = masters[instance]
    name = instance
    bus = instance in bus_registers or instance in bus_path or instance in bus_branch
    if master.startswith("fake"):
        return "macro", False
    if master.startswith("ICG"):
        return "clock gates", bus
    if REGISTERS.match(master):
        return "registers", bus
    if instance in clock_cells or name.startswith("clkload"):
        if gate_of.get(instance) or instance in bus_branch:
            return "gated clock branches", bus
        if name.startswith("clkload"):
            return "clock dummy loads", bus
        if name.startswith("delaybuf"):
            return "clock delay buffers", bus
        if name.startswith("clkbuf_leaf"):
            return "clock leaf buffers", bus
        return "other clock buffers", bus
    if re.match(r"^(input|output)\d", name):
        return "port buffers", bus
    if name.startswith("hold") or master.startswith("HB"):
        return "hold cells", bus
    if re.match(r"^(place|rebuffer|wire|split|max_cap|max_length|load_slew|clone)\d", name) or name.startswith("gate_delay"):
        return "repeaters", bus
    return "logic", bus


def read_power(window):
    power = {}
    with open(f"{folder}/{window}.instances.txt") as file:
        for line in file:
            fields = line.rsplit(None, 5)
            name = clean(fields[0].strip("{}"))
            power[name] = float(fields[5]) * 1e3
            split[window][name] = (float(fields[2]) * 1e3, float(fields[3]) * 1e3)
    return power


split = collections.defaultdict(dict)


def read_gates(window):
    rates = {}
    with open(f"{folder}/{window}.gates.txt") as file:
        for line in file:
            match = re.match(r"\{?(.+?)\}? \{(\S+) (\S+) \S+\} \{(\S+) (\S+) \S+\}", line)
            rates[match.group(1).strip()] = float(match.group(4)) / 2e9
    return rates


power = {window: read_power(window) for window in windows}
rates = {window: read_gates(window) for window in windows}
missing = [instance for instance in masters if instance not in power[windows[0]]]
if missing:
    print(f"instances without power: {len(missing)} ({missing[:3]})")

# clock-tree dummy loads sit on the nets of the branch they balance
for instance in masters:
    if instance.startswith("clkload"):
        net = pins[instance].get("A")
        driver = drivers.get(net, (None, None))[0]
        if driver in clock_cells:
            gate_of.setdefault(instance, gate_of.get(driver) if not masters[driver].startswith("ICG") else driver)
            clock_cells.add(instance)
            if gate_of.get(instance) in bus_gates:
                bus_branch.add(instance)

# kinds of cell
print("Standard-cell power by kind of cell (mW)")
print(f"{'kind':<26}{'part':<8}{'cells':>7}" + "".join(f"{window:>15}" for window in windows))
totals = collections.defaultdict(lambda: collections.defaultdict(float))
counts = collections.Counter()
for instance in masters:
    key = kind(instance)
    counts[key] += 1
    for window in windows:
        totals[key][window] += power[window].get(instance, 0.0)
for part in (True, False):
    for key in sorted(k for k in totals if k[1] == part):
        if key[0] == "macro":
            continue
        row = f"{key[0]:<26}{'bus' if part else 'engine':<8}{counts[key]:>7}"
        print(row + "".join(f"{totals[key][window]:>15.3f}" for window in windows))
    row = f"{'total':<26}{'bus' if part else 'engine':<8}{sum(counts[k] for k in totals if k[1] == part and k[0] != 'macro'):>7}"
    print(row + "".join(f"{sum(totals[k][window] for k in totals if k[1] == part and k[0] != 'macro'):>15.3f}" for window in windows))
print()

# internal and switching power of the bus
window = focus
print(f"Through-bus power by kind, {window} (mW)")
print(f"{'kind':<26}{'internal':>10}{'switching':>11}")
for key in sorted(k for k in totals if k[1]):
    members = [i for i in masters if kind(i) == key]
    print(f"{key[0]:<26}{sum(split[window][i][0] for i in members):>10.3f}{sum(split[window][i][1] for i in members):>11.3f}")
print()

# bus path cells by stage
print(f"Through-bus path cells (count, {focus} mW)")
stages = collections.defaultdict(lambda: collections.Counter())
stage_power = collections.defaultdict(float)
for instance, stage in bus_path.items():
    label = kind(instance)[0]
    stages[(stage, label)][masters[instance]] += 1
    stage_power[(stage, label)] += power[focus].get(instance, 0.0)
for key in sorted(stages):
    print(f"{key[0]:<10}{key[1]:<16}{sum(stages[key].values()):>6}{stage_power[key]:>9.3f}  {dict(stages[key])}")
print()


# gated branches: gate, buffers and dummy loads below it, and its registers
def branch(gate):
    cells = [gate] + [instance for instance, owner in gate_of.items() if owner == gate and instance in clock_cells]
    return cells, registers_of.get(gate, [])


print("Clock gates: enable rate and branch power per window (mW: gate and branch buffers / registers)")
print(f"{'gate':<66}{'flops':>6}" + "".join(f"{window:>24}" for window in windows))
groups = collections.defaultdict(list)
for gate in sorted(instance for instance in masters if masters[instance].startswith("ICG")):
    name = gate[:-len(".u_icg")] if gate.endswith(".u_icg") else gate
    cells, registers = branch(gate)
    row = f"{name:<66}{len(registers):>6}"
    values = []
    for window in windows:
        clock_power = sum(power[window].get(instance, 0.0) for instance in cells)
        register_power = sum(power[window].get(instance, 0.0) for instance in registers)
        rate = rates[window].get(gate, float("nan"))
        values.append((rate, clock_power, register_power))
        row += f"{rate:>8.3f}{clock_power:>8.4f}{register_power:>8.4f}"
    print(row)
    groups[re.sub(r"\[\d+\]", "[*]", name)].append((len(registers), values))
print()
print("Clock gates grouped (mean enable rate, summed mW)")
print(f"{'group':<66}{'n':>4}{'flops':>6}" + "".join(f"{window:>24}" for window in windows))
for group, members in sorted(groups.items()):
    row = f"{group:<66}{len(members):>4}{sum(m[0] for m in members):>6}"
    for index in range(len(windows)):
        rate = sum(m[1][index][0] for m in members) / len(members)
        clock_power = sum(m[1][index][1] for m in members)
        register_power = sum(m[1][index][2] for m in members)
        row += f"{rate:>8.3f}{clock_power:>8.3f}{register_power:>8.3f}"
    print(row)
print()
ungated = registers_of.get(None, [])
print(f"registers on the ungated tree: {len(ungated)}, mW " +
      " ".join(f"{window} {sum(power[window].get(i, 0.0) for i in ungated):.3f}" for window in windows))
