#!/usr/bin/env python3
# usage: scripts/bus_routes.py NETLIST.v DESIGN.def
# wire length by layer and cells on each through-bus path of a routed design
import collections
import re
import sys

netlist, def_file = sys.argv[1], sys.argv[2]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


masters = {}
pins = collections.defaultdict(dict)
loads = collections.defaultdict(list)
with open(netlist) as file:
    text = file.read()
for statement in text.split(";"):
    match = re.match(r"\s*(\w+_ASAP7_\w+|fake\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        continue
    instance = clean(match.group(2))
    masters[instance] = match.group(1)
    for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+\s)|[^()]*?)\)", match.group(3)):
        net = clean(net)
        if net:
            pins[instance][pin] = net
            if pin not in OUTPUT_PINS:
                loads[net].append(instance)

# nets and cells from a start net up to the next register or port
def follow(net):
    nets, cells = [net], []
    for instance in loads[net]:
        if re.match(r"^(BUF|HB|INV)", masters[instance]):
            cells.append(instance)
            more_nets, more_cells = follow(pins[instance]["Y"])
            nets += more_nets
            cells += more_cells
    return nets, cells


paths = collections.defaultdict(list)
for bit in range(576):
    paths["in"].append(follow(f"credit_in_data[{bit}]"))
for instance in masters:
    match = re.fullmatch(r"u_credit_pipe\.(stage1|credit_out)_data\[\d+\]\S*", instance)
    if match and "QN" in pins[instance]:
        paths["crossing" if match.group(1) == "stage1" else "out"].append(follow(pins[instance]["QN"]))

# routed wires
units = 1000
lengths = {}
positions = {}
with open(def_file) as file:
    section = None
    current = None
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
            section = line.split()[0].lower()
        elif line.startswith("END "):
            section = None
        if section == "components" and line.lstrip().startswith("- "):
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
        if section != "nets":
            continue
        if line.lstrip().startswith("- "):
            current = line.split()[1].replace("\\", "")
            lengths[current] = collections.Counter()
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)(.*)", line)
        if current and match:
            layer = match.group(1)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    lengths[current][layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny

for kind in ("in", "crossing", "out"):
    layers = collections.Counter()
    repeaters = collections.Counter()
    total = 0.0
    for nets, cells in paths[kind]:
        for net in nets:
            layers.update(lengths.get(net, {}))
        repeaters[sum(1 for cell in cells if not masters[cell].startswith("INV"))] += 1
    total = sum(layers.values())
    print(f"{kind}: {len(paths[kind])} paths, {total:.0f} um of wire, {total / max(1, len(paths[kind])):.1f} um a path")
    print("  by layer (um): " + ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(layers.items())))
    print("  buffers a path (not counting inverters): " + ", ".join(f"{count}: {number}" for count, number in sorted(repeaters.items())))

for stage, prefix in (("one", "stage1"), ("two", "credit_out")):
    ys = sorted(positions[name][1] for name in positions if re.fullmatch(rf"u_credit_pipe\.{prefix}_data\[\d+\]\S*", name))
    if ys:
        bands = collections.Counter(int(y // 20) * 20 for y in ys)
        print(f"stage {stage} registers: {len(ys)}, y from {ys[0]:.1f} to {ys[-1]:.1f} um, median {ys[len(ys) // 2]:.1f}; "
              + ", ".join(f"{band}-{band + 20} um: {count}" for band, count in sorted(bands.items())))
