#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

DESIGN = "yadkin_nfa"
CORNERS = {"slow": "SS", "fast": "FF"}
# the LEF's database unit is 1 nm
TOLERANCE = 0.0015


class CannotRun(Exception):
    pass


class Result:
    def __init__(self):
        self.matches = 0
        self.mismatches = 0
        self.unchecked = 0

    def match(self, text):
        self.matches += 1
        print("  match: " + text)

    def mismatch(self, text):
        self.mismatches += 1
        print("  MISMATCH: " + text)

    def note(self, text):
        print("  note: " + text)

    def not_compared(self, text):
        self.unchecked += 1
        print("  not compared: " + text)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun("%s: %s" % (what, error))


def dictionary_key(name):
    parts = re.split(r"(\d+)", name)
    return [int(part) if index % 2 else part.lower() for index, part in enumerate(parts)], name


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def matching(pattern, names):
    regex = pattern_regex(pattern)
    return [name for name in names if regex.match(name)]


# flow settings

def read_outline(config_path):
    text = read_text(config_path, "flow settings")
    values = {}
    for key in ("CORE_WIDTH", "CORE_HEIGHT", "CORE_MARGIN"):
        found = re.search(r"^export\s+%s\s*=\s*([\d.]+)\s*$" % key, text, re.M)
        if not found:
            raise CannotRun("%s: no %s" % (config_path, key))
        values[key] = float(found.group(1))
    margin = values["CORE_MARGIN"]
    return values["CORE_WIDTH"] + 2 * margin, values["CORE_HEIGHT"] + 2 * margin, values


def read_floorplan(path):
    text = read_text(path, "floorplan script")
    plan = {}
    block = re.search(r"set west_groups \[list \\\n(.*?)\]\n", text, re.S)
    if not block:
        raise CannotRun("%s: no west_groups list" % path)
    plan["west_groups"] = [group.split() for group in re.findall(r"\{([^{}]*)\}", block.group(1))]
    searches = {
        "west_layer": r"place_pin -pin_name \$port -layer (\S+) -location \[list 0 \$y\]",
        "north_layer": r"place_pin -pin_name \$in_pin -layer (\S+) -location \[list \$x \$die_height\]",
        "south_layer": r"place_pin -pin_name \$out_pin -layer (\S+) -location \[list \$x 0\]",
        "west_pitch": r"set pin_pitch ([\d.]+)",
        "in_valid": r"set in_pin (\w+)\s*$",
        "out_valid": r"set out_pin (\w+)\s*$",
        "in_bus": r'set in_pin "(\w+)\\\[\$bit\\\]"',
        "out_bus": r'set out_pin "(\w+)\\\[\$bit\\\]"',
    }
    for key, expression in searches.items():
        found = re.search(expression, text, re.M)
        if not found:
            raise CannotRun("%s: can't find %s" % (path, key))
        plan[key] = found.group(1)
    plan["west_pitch"] = float(plan["west_pitch"])
    return plan


# LEF

def read_lef(path):
    text = read_text(path, "LEF")
    tokens = re.findall(r"[^\s;]+|;", re.sub(r"#.*", "", text))
    macro = None
    pins = {}
    index = 0
    pin = None
    layer = None
    in_obs = False
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO" and tokens[index + 1] == DESIGN:
            macro = {"class": None, "size": None, "origin": (0.0, 0.0)}
            index += 2
            continue
        if macro is None:
            index += 1
            continue
        if in_obs:
            if token == "END":
                in_obs = False
            index += 1
        elif token == "OBS":
            in_obs = True
            index += 1
        elif token == "CLASS" and pin is None:
            macro["class"] = tokens[index + 1]
            index += 2
        elif token == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 4
        elif token == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
            index += 3
        elif token == "PIN":
            pin = {"name": tokens[index + 1], "use": "SIGNAL", "direction": None, "shapes": []}
            pins[pin["name"]] = pin
            index += 2
        elif token == "END" and pin is not None:
            if index + 1 < len(tokens) and tokens[index + 1] == pin["name"]:
                pin = None
                index += 2
            else:
                index += 1
        elif token == "END" and index + 1 < len(tokens) and tokens[index + 1] == DESIGN:
            break
        elif pin is not None and token == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif pin is not None and token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 2
        elif pin is not None and token == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif pin is not None and token in ("RECT", "POLYGON"):
            index += 1
            if tokens[index] == "MASK":
                index += 2
            numbers = []
            while tokens[index] != ";":
                numbers.append(float(tokens[index]))
                index += 1
            xs, ys = numbers[0::2], numbers[1::2]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            index += 1
    if macro is None:
        raise CannotRun("%s: no MACRO %s" % (path, DESIGN))
    if macro["size"] is None:
        raise CannotRun("%s: MACRO %s has no SIZE" % (path, DESIGN))
    macro["pins"] = pins
    return macro


def pin_sides(pin, width, height):
    sides = set()
    for _, (x1, y1, x2, y2) in pin["shapes"]:
        if abs(x1) <= TOLERANCE:
            sides.add("west")
        if abs(x2 - width) <= TOLERANCE:
            sides.add("east")
        if abs(y1) <= TOLERANCE:
            sides.add("south")
        if abs(y2 - height) <= TOLERANCE:
            sides.add("north")
    return sides


def pin_centre(pin):
    boxes = [box for _, box in pin["shapes"]]
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def pin_layers(pin):
    return sorted({layer for layer, _ in pin["shapes"]})


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def listed(names, limit=4):
    shown = ", ".join(names[:limit])
    return shown + (" and %d more" % (len(names) - limit) if len(names) > limit else "")


def check_placement(pins, expected_names, side, layer, width, height, result, label):
    wrong_side, wrong_layer, missing = [], [], []
    for name in expected_names:
        pin = pins.get(name)
        if pin is None or not pin["shapes"]:
            missing.append(name)
            continue
        sides = pin_sides(pin, width, height)
        if sides != {side}:
            wrong_side.append("%s on %s" % (name, "+".join(sorted(sides)) or "no edge"))
        if pin_layers(pin) != [layer]:
            wrong_layer.append("%s on %s" % (name, "+".join(pin_layers(pin))))
    if missing:
        result.mismatch("%s: %s missing from the LEF: %s" % (label, counted(len(missing), "pin"), listed(missing)))
    if wrong_side:
        result.mismatch("%s: %s off the %s edge: %s" % (label, counted(len(wrong_side), "pin"), side,
                                                         listed(wrong_side)))
    else:
        result.match("%s: %s on the %s edge" % (label, counted(len(expected_names) - len(missing), "pin"), side))
    if wrong_layer:
        result.mismatch("%s: %s not on %s: %s" % (label, counted(len(wrong_layer), "pin"), layer,
                                                   listed(wrong_layer)))
    else:
        result.match("%s: every pin on %s" % (label, layer))


def check_lef(lef, plan, outline, liberty_ports):
    result = Result()
    width, height = lef["size"]
    die_width, die_height, settings = outline
    print("LEF outline and pins")

    if abs(width - die_width) <= TOLERANCE / 3 and abs(height - die_height) <= TOLERANCE / 3:
        result.match("SIZE %.3f x %.3f um, frozen outline %.3f x %.3f um (core %.2f x %.2f um and %.2f um margins)"
                     % (width, height, die_width, die_height, settings["CORE_WIDTH"], settings["CORE_HEIGHT"],
                        settings["CORE_MARGIN"]))
    else:
        result.mismatch("SIZE %.3f x %.3f um, frozen outline %.3f x %.3f um" % (width, height, die_width, die_height))
    if lef["class"] != "BLOCK":
        result.mismatch("CLASS %s, a hard block is CLASS BLOCK" % lef["class"])
    if lef["origin"] != (0.0, 0.0):
        result.mismatch("ORIGIN %s, the pin sides assume 0 0" % (lef["origin"],))

    pins = lef["pins"]
    signal_names = sorted((name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")),
                          key=dictionary_key)
    supply = ["%s (%s on %s)" % (name, pin["use"].lower(), "+".join(pin_layers(pin)))
              for name, pin in sorted(pins.items()) if pin["use"] in ("POWER", "GROUND")]
    result.note("%d signal pins; supply pins %s" % (len(signal_names), ", ".join(supply) or "none"))

    # west edge, north to south in the listed order
    west_expected = []
    for group in plan["west_groups"]:
        for pattern in group:
            names = sorted(matching(pattern, signal_names), key=dictionary_key)
            if not names:
                result.mismatch("west group pattern %s matches no LEF pin" % pattern)
            west_expected.extend(name for name in names if name not in west_expected)
    check_placement(pins, west_expected, "west", plan["west_layer"], width, height, result, "west groups")
    placed = [name for name in west_expected if name in pins and pins[name]["shapes"]]
    by_height = sorted(placed, key=lambda name: -pin_centre(pins[name])[1])
    if by_height == placed:
        result.match("west pins in the listed order from north to south (%s ... %s)" % (placed[0], placed[-1]))
    else:
        first = next(index for index, (seen, wanted) in enumerate(zip(by_height, placed)) if seen != wanted)
        result.mismatch("west order: position %d from the north holds %s, the floorplan lists %s there"
                        % (first + 1, by_height[first], placed[first]))
    heights = [pin_centre(pins[name])[1] for name in by_height]
    steps = [upper - lower for upper, lower in zip(heights, heights[1:])]
    if steps and max(abs(step - plan["west_pitch"]) for step in steps) <= TOLERANCE:
        result.match("west pins %.3f um apart" % plan["west_pitch"])
    elif steps:
        result.mismatch("west pin spacing %.3f to %.3f um, the floorplan places them %.3f um apart"
                        % (min(steps), max(steps), plan["west_pitch"]))
    if heights:
        middle = (heights[0] + heights[-1]) / 2
        if abs(middle - height / 2) <= plan["west_pitch"]:
            result.match("west pin column centred at y = %.3f um, edge middle %.3f um" % (middle, height / 2))
        else:
            result.mismatch("west pin column centred at y = %.3f um, edge middle %.3f um" % (middle, height / 2))

    # through bus
    bit_pattern = re.compile(r"^%s\[(\d+)\]$" % re.escape(plan["in_bus"]))
    bits = sorted(int(found.group(1)) for found in map(bit_pattern.match, signal_names) if found)
    if not bits:
        raise CannotRun("LEF has no %s pins" % plan["in_bus"])
    bus_width = len(bits)
    if bits != list(range(bus_width)):
        result.mismatch("%s bits are not 0 to %d" % (plan["in_bus"], bus_width - 1))
    inputs = ["%s[%d]" % (plan["in_bus"], bit) for bit in range(bus_width)] + [plan["in_valid"]]
    outputs = ["%s[%d]" % (plan["out_bus"], bit) for bit in range(bus_width)] + [plan["out_valid"]]
    check_placement(pins, inputs, "north", plan["north_layer"], width, height, result, "through bus in")
    check_placement(pins, outputs, "south", plan["south_layer"], width, height, result, "through bus out")
    pairs = [(into, out) for into, out in zip(inputs, outputs)
             if into in pins and out in pins and pins[into]["shapes"] and pins[out]["shapes"]]
    apart = ["%s at x = %.3f, %s at x = %.3f" % (into, pin_centre(pins[into])[0], out, pin_centre(pins[out])[0])
             for into, out in pairs if abs(pin_centre(pins[into])[0] - pin_centre(pins[out])[0]) > TOLERANCE]
    if apart:
        result.mismatch("%d through-bus pairs not at the same x: %s" % (len(apart), listed(apart, 2)))
    else:
        result.match("every through-bus bit in and out at the same x (%d pairs)" % len(pairs))
    half = bus_width // 2
    slots = inputs[:half] + [plan["in_valid"]] + inputs[half:bus_width]
    present = [name for name in slots if name in pins and pins[name]["shapes"]]
    by_x = sorted(present, key=lambda name: pin_centre(pins[name])[0])
    if by_x == present:
        result.match("north pins from west to east: bits 0 to %d, %s, bits %d to %d"
                     % (half - 1, plan["in_valid"], half, bus_width - 1))
    else:
        first = next(index for index, (seen, wanted) in enumerate(zip(by_x, present)) if seen != wanted)
        result.mismatch("north order: slot %d from the west holds %s, the floorplan places %s there"
                        % (first, by_x[first], present[first]))
    xs = sorted(pin_centre(pins[name])[0] for name in present)
    pitch = max(b - a for a, b in zip(xs, xs[1:])) if len(xs) > 1 else 0.0
    for valid in (plan["in_valid"], plan["out_valid"]):
        if valid in pins and pins[valid]["shapes"]:
            x = pin_centre(pins[valid])[0]
            text = "%s at x = %.3f um, edge middle %.3f um" % (valid, x, width / 2)
            if abs(x - width / 2) <= pitch:
                result.match(text)
            else:
                result.mismatch(text + ", more than one bus pitch (%.3f um) off" % pitch)

    # pins that no rule places
    covered = set(west_expected) | set(inputs) | set(outputs)
    stray = [name for name in signal_names if name not in covered]
    if stray:
        result.mismatch("%d signal pins placed by no rule of the floorplan: %s" % (len(stray), listed(stray)))
    supply_names = [name for name in pins if name not in signal_names]
    supply_in_liberty = sorted(liberty_ports & set(supply_names))
    if supply_in_liberty:
        result.note("the Liberty views list the supply pins %s as inputs without timing" % ", ".join(supply_in_liberty))
    only_lef = sorted(set(signal_names) - liberty_ports, key=dictionary_key)
    only_lib = sorted(liberty_ports - set(pins), key=dictionary_key)
    if only_lef or only_lib:
        result.mismatch("LEF and Liberty ports differ: LEF only %s; Liberty only %s"
                        % (listed(only_lef) or "none", listed(only_lib) or "none"))
    else:
        result.match("LEF and Liberty list the same %d signal ports" % len(signal_names))
    return result


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse_liberty(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\"]
    root = Group("root", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            if token == ";":
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                stack[-1].attributes[token] = tokens[index + 2].strip('"')
                index += 3
            elif following == "(":
                close = tokens.index(")", index)
                arguments = [argument.strip('"') for argument in tokens[index + 2:close] if argument != ","]
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    group = Group(token, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = close + 2
                else:
                    stack[-1].complex.setdefault(token, []).append(arguments)
                    index = close + 1
            else:
                index += 1
    except (IndexError, ValueError):
        raise CannotRun("%s: Liberty syntax not understood near token %d" % (path, index))
    return root


def table_value(table, load):
    values = [float(value) for row in table.complex.get("values", []) for text in row for value in text.split(",")]
    if not values:
        raise CannotRun("table %s without values" % table.kind)
    axis = table.complex.get("index_1")
    if len(values) == 1 or not axis:
        return max(values)
    points = [float(value) for value in axis[0][0].split(",")]
    if len(points) != len(values):
        # a two-dimensional table: take its worst entry
        return max(values)
    for index in range(len(points) - 1):
        if load <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (load - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[0]


def read_liberty(path):
    text = read_text(path, "Liberty")
    root = parse_liberty(text, path)
    library = next((group for group in root.groups if group.kind == "library"), None)
    if library is None:
        raise CannotRun("%s: no library group" % path)
    unit = library.attributes.get("time_unit", "")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise CannotRun("%s: time_unit %r not handled" % (path, unit))
    cell = next((group for group in library.groups if group.kind == "cell" and group.arguments == [DESIGN]), None)
    if cell is None:
        raise CannotRun("%s: no cell %s" % (path, DESIGN))
    pins = {}
    for group in cell.groups:
        members = [group] if group.kind == "pin" else [g for g in group.groups if g.kind == "pin"]
        if group.kind == "bus":
            for member in members:
                member.attributes.setdefault("direction", group.attributes.get("direction"))
        for member in members:
            pins[member.arguments[0]] = member
    view = {"path": path, "scale": scale, "pins": pins,
            "voltage": library.attributes.get("nom_voltage"),
            "temperature": library.attributes.get("nom_temperature")}
    return view


def arcs(pin, clock_port, timing_type):
    return [timing for timing in pin.groups if timing.kind == "timing"
            and timing.attributes.get("related_pin") == clock_port
            and timing.attributes.get("timing_type") == timing_type]


def arc_value(timing, tables, load, scale):
    values = [table_value(table, load) for table in timing.groups if table.kind in tables]
    if not values:
        raise CannotRun("timing arc %s without %s" % (timing.attributes.get("timing_type"), "/".join(tables)))
    return max(values) * scale


def clock_tree(view, clock_port):
    pin = view["pins"].get(clock_port)
    if pin is None:
        return None
    bounds = []
    for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        found = arcs_without_related(pin, timing_type)
        if not found:
            return None
        values = [table_value(table, 0.0) * view["scale"] for table in found[0].groups
                  if table.kind in ("cell_rise", "cell_fall")]
        bounds.append(values)
    return min(bounds[0]), max(bounds[1])


def arcs_without_related(pin, timing_type):
    return [timing for timing in pin.groups if timing.kind == "timing"
            and timing.attributes.get("timing_type") == timing_type]


# SDC

def tcl_words(text):
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text.startswith("{*}", index):
            index += 3
        if text[index] in "{[":
            opening, closing = text[index], "}" if text[index] == "{" else "]"
            depth = 0
            while index < len(text):
                if text[index] == opening:
                    depth += 1
                elif text[index] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
            words.append(text[start:index])
        else:
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def port_list(word, variables):
    if word.startswith("$"):
        value = variables.get(word[1:])
        if not value or value[0] != "ports":
            raise CannotRun("SDC: $%s is not a port list" % word[1:])
        return value[1]
    if word.startswith("[") and word.endswith("]"):
        inner = tcl_words(word[1:-1])
        if inner and inner[0] == "get_ports":
            return [pattern for part in inner[1:] for pattern in tcl_words(part.strip("{}"))]
        if inner and inner[0] in ("all_inputs", "all_outputs", "all_clocks"):
            return [inner[0]]
    return None


def read_sdc(path):
    text = read_text(path, "SDC")
    text = re.sub(r"\\\n", " ", text)
    variables, clocks, groups = {}, {}, []
    uncertainty = {"setup": None, "hold": None}
    loads, constants, multicycles = [], [], []
    conditions = []
    for raw in text.splitlines():
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if line == "}":
            if conditions:
                conditions.pop()
            continue
        opened = re.match(r"^if\s+(\{.*\})\s+\{$", line)
        if opened:
            conditions.append(opened.group(1))
            continue
        words = tcl_words(line)
        command = words[0]
        condition = " and ".join(conditions)
        if command == "set" and len(words) == 3 and words[2].startswith("["):
            inner = tcl_words(words[2][1:-1])
            if inner[0] == "get_ports":
                variables[words[1]] = ("ports", port_list(words[2], variables))
            elif inner[0] == "get_pins" and len(inner) == 2:
                variables[words[1]] = ("pin", inner[1].strip("{}"))
        elif command == "create_clock":
            name = words[words.index("-name") + 1]
            period = float(words[words.index("-period") + 1])
            clocks[name] = {"period": period, "ports": port_list(words[-1], variables)}
        elif command == "set_clock_uncertainty":
            for side in ("setup", "hold"):
                if "-" + side in words:
                    uncertainty[side] = float(words[words.index("-" + side) + 1])
        elif command == "set_load":
            loads.append((float(words[1]), port_list(words[2], variables)))
        elif command == "set_case_analysis":
            constants.append((port_list(words[2], variables), words[1], condition))
        elif command == "set_multicycle_path" and "-from" in words:
            multicycles.append((port_list(words[words.index("-from") + 1], variables), line, condition))
        elif command in ("set_input_delay", "set_output_delay"):
            expanded = list(words[1:])
            pin = None
            if "-reference_pin" in expanded:
                at = expanded.index("-reference_pin")
                word = expanded[at + 1]
                if word.startswith("$"):
                    value = variables.get(word[1:])
                else:
                    inner = tcl_words(word[1:-1]) if word.startswith("[") else []
                    value = ("pin", inner[1].strip("{}")) if len(inner) == 2 and inner[0] == "get_pins" else None
                if not value or value[0] != "pin":
                    raise CannotRun("SDC: %s is not a register clock pin" % word)
                pin = value[1]
                del expanded[at:at + 2]
            clock = expanded[expanded.index("-clock") + 1] if "-clock" in expanded else None
            side = "max" if "-max" in expanded else "min" if "-min" in expanded else "both"
            numbers = [word for word in expanded if re.fullmatch(r"-?[\d.]+", word)]
            target = expanded[-1]
            ports = port_list(target, variables)
            if clock is None or len(numbers) != 1 or ports is None:
                raise CannotRun("SDC: %s not understood" % line)
            name = target[1:] if target.startswith("$") else " ".join(ports)
            direction = "input" if command == "set_input_delay" else "output"
            group = next((g for g in groups if g["name"] == name and g["direction"] == direction), None)
            if group is None:
                group = {"name": name, "direction": direction, "ports": ports, "clock": clock,
                         "reference": "register" if pin else "source", "pin": pin,
                         "max": None, "min": None, "condition": condition}
                groups.append(group)
            for key in ("max", "min") if side == "both" else (side,):
                group[key] = float(numbers[0])
    if not clocks:
        raise CannotRun("%s: no create_clock" % path)
    if None in uncertainty.values():
        raise CannotRun("%s: no setup and hold uncertainty" % path)
    return {"clocks": clocks, "groups": groups, "uncertainty": uncertainty, "loads": loads,
            "constants": constants, "multicycles": multicycles}


# outputs that the final netlist ties to a constant

def read_tied_outputs(path):
    text = read_text(path, "netlist")
    tied = {}
    for cell, pin, net in re.findall(r"\b(TIE(?:HI|LO)\w*)\s+\S+\s*\(\s*\.(H|L)\(\s*([^()\s]+)\s*\)\s*\)", text):
        tied[net] = "high" if pin == "H" else "low"
    for net, value in re.findall(r"assign\s+(\S+)\s*=\s*1'b([01])\s*;", text):
        tied[net] = "high" if value == "1" else "low"
    return tied


# mean clock arrival of the views

# The Liberty views don't carry the mean arrival, so make views measures it on
# the same database and constraints, one file for each corner, each naming the
# GDS it was measured on.
def read_arrivals(paths, gds_path):
    try:
        digest = hashlib.sha256(Path(gds_path).read_bytes()).hexdigest()
    except OSError as error:
        raise CannotRun("GDS view: %s" % error)
    figures = {}
    for path in paths:
        try:
            record = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise CannotRun("mean arrivals: %s" % error)
        if record.get("gds_sha256") != digest:
            raise CannotRun("%s was measured on another GDS than %s" % (path, gds_path))
        figures.update({key: value for key, value in record.items() if key.startswith("clock_arrival_")})
    return figures


# port budgets

def check_timing(sdc, views, arrivals, mode, tied):
    result = Result()
    print("Liberty against the SDC budgets")
    period = {name: clock["period"] for name, clock in sdc["clocks"].items()}
    clock_port = {}
    for name, clock in sdc["clocks"].items():
        if not clock["ports"] or len(clock["ports"]) != 1:
            raise CannotRun("SDC: clock %s is not on one port" % name)
        clock_port[name] = clock["ports"][0]
    setup_uncertainty = sdc["uncertainty"]["setup"]
    hold_uncertainty = sdc["uncertainty"]["hold"]
    load = max((value for value, ports in sdc["loads"] if ports and ports[0] in ("all_outputs",)), default=None)
    if load is None:
        raise CannotRun("SDC: no set_load on all_outputs")
    result.note("SDC time in ps and load in fF, as in the block's Liberty; outputs read at the SDC's %.1f fF" % load)
    result.note("the Liberty views carry no derate, so the budgets below exclude the 5% OCV that sign-off adds")

    # The SDC counts each budget from the mean clock arrival and the views count
    # from the clock pin, so every view figure is moved by its corner's mean
    # arrival before the comparison.
    reference = {}
    for corner, view in views.items():
        for clock, port in clock_port.items():
            key = "clock_arrival_%s_%s_%s_ns" % (clock, mode, CORNERS[corner])
            if key not in arrivals:
                raise CannotRun("mean arrivals: no %s" % key)
            arrival = arrivals[key] * 1000.0
            reference[corner, clock] = arrival
            bounds = clock_tree(view, port)
            if bounds is None:
                result.mismatch("%s view: no clock tree path on %s" % (corner, port))
            elif bounds[0] - TOLERANCE <= arrival <= bounds[1] + TOLERANCE:
                result.match("%s view: mean %s arrival %.1f ps within the view's clock tree paths %.1f to %.1f ps"
                             % (corner, clock, arrival, bounds[0], bounds[1]))
            else:
                result.mismatch("%s view: mean %s arrival %.1f ps outside the view's clock tree paths %.1f to %.1f ps"
                                % (corner, clock, arrival, bounds[0], bounds[1]))

    for group in sdc["groups"]:
        clock = group["clock"]
        if clock not in clock_port:
            raise CannotRun("SDC: group %s on unknown clock %s" % (group["name"], clock))
        port_names = sorted({name for pattern in group["ports"]
                             for name in matching(pattern, next(iter(views.values()))["pins"])}, key=dictionary_key)
        print("%s %s (%s on %s, %s delay %s ps max and %s ps min from the %s)"
              % (group["direction"], group["name"], counted(len(port_names), "port"), clock, group["direction"],
                 fmt(group["max"]), fmt(group["min"]),
                 "register nearest the mean clock arrival" if group["reference"] == "register" else "clock source"))
        if not port_names:
            result.mismatch("the group matches no port of the Liberty view")
            continue
        if group["condition"]:
            result.note("its delays are set under %s" % group["condition"])
        held = {}
        for ports, value, condition in sdc["constants"]:
            for pattern in ports or []:
                for name in matching(pattern, port_names):
                    held.setdefault(name, []).append("held at %s%s" % (value, " under " + condition if condition else ""))
        for ports, line, condition in sdc["multicycles"]:
            for pattern in ports or []:
                for name in matching(pattern, port_names):
                    reason = "a multicycle path%s" % (" under " + condition if condition else "")
                    if reason not in held.setdefault(name, []):
                        held[name].append(reason)
        for name in sorted(held, key=dictionary_key):
            result.not_compared("%s, %s in the SDC" % (name, " and ".join(held[name])))
        compared = [name for name in port_names if name not in held]
        if not compared:
            continue
        port = clock_port[clock]
        for corner, view in views.items():
            arrival = reference[corner, clock] if group["reference"] == "register" else 0.0
            scale = view["scale"]
            if group["direction"] == "input":
                checks = []
                if group["max"] is not None:
                    checks.append(("setup", "setup_rising", ("rise_constraint", "fall_constraint"),
                                   period[clock] - group["max"] - setup_uncertainty, 1.0))
                if group["min"] is not None:
                    checks.append(("hold", "hold_rising", ("rise_constraint", "fall_constraint"),
                                   group["min"] - hold_uncertainty, -1.0))
                for label, timing_type, tables, budget, sign in checks:
                    compare_group(result, corner, label, view, compared, port, timing_type, tables, 0.0, scale,
                                  lambda value: value + sign * arrival, budget, arrival, sign)
            else:
                if group["max"] is not None:
                    budget = period[clock] - group["max"] - setup_uncertainty
                    compare_group(result, corner, "clock to output", view, compared, port, "rising_edge",
                                  ("cell_rise", "cell_fall"), load, scale, lambda value: value - arrival,
                                  budget, arrival, -1.0, tied)
                if group["min"] is not None:
                    result.not_compared("%s: the view has only the late clock-to-output, so the %s ps minimum "
                                        "output delay is left to sign-off" % (corner, fmt(group["min"])))

    # ports outside every budget group
    all_ports = next(iter(views.values()))["pins"]
    grouped = {name for group in sdc["groups"] for pattern in group["ports"] for name in matching(pattern, all_ports)}
    outside = sorted(set(all_ports) - grouped - set(clock_port.values()), key=dictionary_key)
    print("ports without an input or output delay")
    result.note("%s: %s" % (counted(len(outside), "port"), ", ".join(outside) or "none"))
    return result


def fmt(value):
    return "-" if value is None else ("%g" % value)


def compare_group(result, corner, label, view, names, port, timing_type, tables, load, scale, referred, budget,
                  arrival, sign, tied=None):
    worst, worst_name, without, constant = None, None, [], []
    over = []
    for name in names:
        found = arcs(view["pins"][name], port, timing_type)
        if not found and tied and name in tied:
            constant.append("%s (%s)" % (name, tied[name]))
            continue
        if not found:
            without.append(name)
            continue
        value = max(arc_value(timing, tables, load, scale) for timing in found)
        measured = referred(value)
        if measured > budget + 1e-6:
            over.append(name)
        if worst is None or measured > worst[1]:
            worst, worst_name = (value, measured), name
    if constant:
        result.not_compared("%s %s: %d outputs tied in the final netlist, without an arc: %s"
                            % (corner, label, len(constant), listed(constant)))
    if without:
        result.mismatch("%s %s: %d ports without a %s arc to %s: %s"
                        % (corner, label, len(without), timing_type, port, listed(without)))
    if worst is None:
        return
    sign_text = "+" if sign > 0 else "-"
    text = ("%s %s: worst %s %.1f ps %s mean arrival %.1f ps = %.1f ps against %.1f ps left, margin %.1f ps"
            % (corner, label, worst_name, worst[0], sign_text, arrival, worst[1], budget, budget - worst[1]))
    if over:
        result.mismatch(text + "; %d of %s over: %s" % (len(over), counted(len(names) - len(without), "port"),
                                                         listed(over)))
    else:
        result.match(text + " (%s)" % counted(len(names) - len(without), "port"))


# the hand-off SDCs timed in OpenSTA against sign-off

SESSIONS = ["func:SS", "func:FF", "shift:SS", "shift:FF"]
LIBRARY_LISTS = {"SS": "SLOW_LIB_FILES", "FF": "FAST_LIB_FILES"}
# a few ps, the spread that a reference register chosen for both corners at once leaves
SLACK_TOLERANCE = 3.0
SESSION_SECONDS = 1800


def read_library_lists(path, sram_dir):
    text = read_text(path, "library lists")
    srams = {entry.name for entry in Path(sram_dir).glob("*.lib")}
    if not srams:
        raise CannotRun("%s holds no SRAM views (make sram-views)" % sram_dir)
    lists = {}
    for corner, key in LIBRARY_LISTS.items():
        found = re.search(r"^%s:\s*(.*)$" % key, text, re.M)
        if not found or not found.group(1).split():
            raise CannotRun("%s: no %s" % (path, key))
        files = [str(Path(sram_dir) / Path(name).name) if Path(name).name in srams else name
                 for name in found.group(1).split()]
        replaced = [name for name in files if name.startswith(str(sram_dir))]
        if len(replaced) != len(srams):
            raise CannotRun("%s: %d of the %d SRAM views replaced" % (key, len(replaced), len(srams)))
        lists[corner] = files
    return lists


def liberty_groups(text, header, start=0, end=None):
    end = len(text) if end is None else end
    for found in re.compile(header).finditer(text, start, end):
        depth, index = 1, found.end()
        while depth:
            if index >= end:
                raise CannotRun("unbalanced Liberty group at %r" % found.group(0))
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield found.end(), index


# In shift, scan_en and test_mode hold every clock gate open. The kit's gate
# views give GCLK an unconditioned rising arc and a falling arc conditioned on
# the gate being open, and OpenSTA drops the unconditioned arc once that
# condition is known to hold, so no rising edge leaves the gate. The shift
# sessions read copies of the sequential views without that condition.
OPEN_GATE = re.compile(r'\n[ \t]*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


def open_gate_views(files, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    copied = []
    for name in files:
        if "_SEQ_" not in Path(name).name:
            copied.append(name)
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        gates = len(re.findall(r"clock_gating_integrated_cell\s*:", text))
        pieces, position, changed = [], 0, 0
        for start, end in liberty_groups(text, r"pin\s*\(\s*\"?GCLK\"?\s*\)\s*\{"):
            for arc_start, arc_end in liberty_groups(text, r"timing\s*\(\s*\)\s*\{", start, end):
                arc = text[arc_start:arc_end]
                if re.search(r"timing_type\s*:\s*combinational_fall", arc) and OPEN_GATE.search(arc):
                    pieces.append(text[position:arc_start])
                    pieces.append(OPEN_GATE.sub("", arc, count=1))
                    position = arc_end
                    changed += 1
        pieces.append(text[position:])
        if not gates or changed != gates:
            raise CannotRun("%s: %d clock gates, %d open-gate arcs found" % (name, gates, changed))
        target = out_dir / Path(name).name.replace(".gz", "")
        target.write_text("".join(pieces))
        copied.append(str(target))
    return copied


def read_slacks(path, scale):
    text = read_text(path, "slack listing")
    endpoints, worst, references = {}, {}, {}
    unclocked, ended = None, False
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7:
            endpoints[fields[1], fields[5]] = {"slack": float(fields[4]) * scale, "port": fields[3] == "1",
                                               "start": fields[6]}
        elif fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2]) * scale
        elif fields[0] == "reference" and len(fields) == 4:
            references[fields[1]] = (fields[2], float(fields[3]) * scale)
        elif fields[0] == "unclocked":
            unclocked = int(fields[1])
        elif fields[0] == "end":
            ended = True
    if not ended or not endpoints or set(worst) != {"max", "min"}:
        raise CannotRun("%s: listing incomplete" % path)
    return {"endpoints": endpoints, "worst": worst, "references": references, "unclocked": unclocked}


def run_sessions(jobs, out_dir, concurrent=2):
    script = Path(__file__).resolve().parent / "views_timing.tcl"
    waiting, running = list(jobs), []
    while waiting or running:
        while waiting and len(running) < concurrent:
            job = waiting.pop(0)
            env = dict(os.environ, VIEWS_LIBRARIES=" ".join(job["libraries"]), VIEWS_NETLIST=str(job["netlist"]),
                       VIEWS_SPEF=str(job["spef"]), VIEWS_SDC=str(job["sdc"]), VIEWS_SLACKS=str(job["slacks"]))
            log = open(job["log"], "w")
            try:
                process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                           stdout=log, stderr=subprocess.STDOUT, env=env)
            except OSError as error:
                raise CannotRun("sta: %s" % error)
            running.append((job, process, log, time.time()))
        time.sleep(2)
        for entry in list(running):
            job, process, log, started = entry
            if process.poll() is None and time.time() - started < SESSION_SECONDS:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()
            running.remove(entry)
            if process.returncode != 0 or "views_timing: finished" not in read_text(job["log"], "sta log"):
                for other, other_process, other_log, _ in running:
                    other_process.kill()
                    other_process.wait()
                    other_log.close()
                raise CannotRun("sta %s %s failed, see %s" % (job["mode"], job["corner"], job["log"]))


def group_ends(group, endpoints):
    chosen = []
    for key, end in endpoints.items():
        name = end["start"] if group["direction"] == "input" else key[1]
        if group["direction"] == "output" and not end["port"]:
            continue
        if any(pattern_regex(pattern).match(name) for pattern in group["ports"]):
            chosen.append(key)
    return chosen


def worst_of(keys, endpoints, side):
    found = [(endpoints[key]["slack"], key[1]) for key in keys if key[0] == side]
    return min(found) if found else None


def compare_session(mode, corner, sdc, ours, theirs, result):
    label = "%s %s" % (mode, corner)
    print("%s: OpenSTA with the hand-off SDC against sign-off (ps)" % label)
    for side, check in (("max", "setup"), ("min", "hold")):
        mine, signed = ours["worst"][side], theirs["worst"][side]
        text = "%s block %s: OpenSTA %.1f, sign-off %.1f, difference %+.1f" % (label, check, mine, signed, mine - signed)
        (result.match if abs(mine - signed) <= SLACK_TOLERANCE else result.mismatch)(text)
    if ours["unclocked"]:
        result.mismatch("%s: %d register clock pins without a clock edge" % (label, ours["unclocked"]))
    for clock, (pin, arrival) in sorted(ours["references"].items()):
        other = theirs["references"].get(clock)
        result.note("%s %s reference %s at %.1f%s" % (label, clock, pin, arrival, "" if other is None else
                    ", sign-off's %s at %.1f" % (other[0], other[1])))

    mine, signed = ours["endpoints"], theirs["endpoints"]
    missing = sorted(key[1] for key in set(signed) - set(mine))
    extra = sorted(key[1] for key in set(mine) - set(signed))
    if missing or extra:
        result.mismatch("%s: %d endpoints timed only by sign-off (%s), %d only by OpenSTA (%s)"
                        % (label, len(missing), listed(missing, 3), len(extra), listed(extra, 3)))
    common = set(mine) & set(signed)
    differences = sorted((abs(mine[key]["slack"] - signed[key]["slack"]), key) for key in common)
    if differences:
        largest, key = differences[-1]
        over = sum(1 for difference, _ in differences if difference > SLACK_TOLERANCE)
        text = ("%s: %d endpoints in both, largest difference %.1f at %s %s"
                % (label, len(common), largest, "setup" if key[0] == "max" else "hold", key[1]))
        if over:
            result.mismatch(text + ", %d over %.0f" % (over, SLACK_TOLERANCE))
        else:
            result.match(text)

    for group in sdc["groups"]:
        compare_group_slack(label, "%s %s" % ("from" if group["direction"] == "input" else "to", group["name"]),
                            group_ends(group, mine), group_ends(group, signed), mine, signed, result)
    compare_group_slack(label, "at ports without a budget", ungrouped(sdc["groups"], mine), ungrouped(sdc["groups"], signed),
                        mine, signed, result)


# port paths that no delay group covers, such as the resets' bounds
def ungrouped(groups, endpoints):
    grouped = {key for group in groups for key in group_ends(group, endpoints)}
    return [key for key, end in endpoints.items()
            if key not in grouped and (end["port"] or "/" not in end["start"])]


def compare_group_slack(label, name, keys_mine, keys_signed, mine, signed, result):
    for side, check in (("max", "setup"), ("min", "hold")):
        worst_mine, worst_signed = worst_of(keys_mine, mine, side), worst_of(keys_signed, signed, side)
        if worst_mine is None and worst_signed is None:
            continue
        text = "%s %s %s: OpenSTA %s, sign-off %s" % (
            label, check, name,
            "none" if worst_mine is None else "%.1f at %s" % worst_mine,
            "none" if worst_signed is None else "%.1f at %s" % worst_signed)
        if worst_mine is None or worst_signed is None:
            result.mismatch(text)
            continue
        difference = worst_mine[0] - worst_signed[0]
        text += ", difference %+.1f" % difference
        (result.match if abs(difference) <= SLACK_TOLERANCE else result.mismatch)(text)


def check_against_signoff(sessions, views_dir, sdc_paths, options):
    result = Result()
    signoff = Path(options.signoff)
    report = signoff / "report.json"
    try:
        inputs = json.loads(report.read_text()).get("inputs", {})
    except (OSError, ValueError) as error:
        raise CannotRun("sign-off report: %s" % error)
    gds = Path(options.gds) if options.gds else views_dir / "6_final.gds"
    try:
        digest = hashlib.sha256(gds.read_bytes()).hexdigest()
    except OSError as error:
        raise CannotRun("GDS view: %s" % error)
    timed = [value for key, value in inputs.items() if key.endswith("6_final.gds")]
    if timed != [digest]:
        raise CannotRun("%s was not made on %s" % (report, gds))
    lists = read_library_lists(options.libraries, options.sram_views)
    out_dir = Path(options.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    jobs = []
    for session in sessions:
        mode, corner = session.split(":")
        libraries = lists[corner]
        if mode == "shift":
            libraries = open_gate_views(libraries, out_dir / "liberty")
        jobs.append({"mode": mode, "corner": corner, "libraries": libraries, "sdc": sdc_paths[mode],
                     "netlist": Path(options.netlist) if options.netlist else views_dir / "6_final.v",
                     "spef": Path(options.spef) if options.spef else views_dir / "6_final.spef",
                     "slacks": out_dir / ("%s_%s.tsv" % (mode, corner)),
                     "log": out_dir / ("%s_%s.log" % (mode, corner))})
    print("timing against %s: %s in sta, up to two at a time" % (signoff, ", ".join(sessions)))
    run_sessions(jobs, out_dir)
    for job in jobs:
        ours = read_slacks(job["slacks"], 1.0)
        theirs = read_slacks(signoff / "timing" / job["mode"] / job["corner"] / "sta.tsv", 1000.0)
        compare_session(job["mode"], job["corner"], read_sdc(job["sdc"]), ours, theirs, result)
    return result


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to the floorplan and the port budgets.")
    parser.add_argument("--views", default="build/flow/views", help="folder of the hand-off views")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="slow or fast view; by default both from --views")
    parser.add_argument("--sdc", help="functional SDC; by default the one in --views")
    parser.add_argument("--gds", help="GDS view on which the mean clock arrivals were measured")
    parser.add_argument("--netlist", help="final netlist; by default the one in --views")
    parser.add_argument("--arrivals", action="append", default=[], metavar="FILE",
                        help="mean clock arrivals of one corner; by default both from --views")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--shift-sdc", help="shift SDC; by default the one in --views")
    parser.add_argument("--spef", help="parasitics; by default the SPEF in --views")
    parser.add_argument("--signoff", default="build/signoff/%s" % DESIGN,
                        help="sign-off output of the same GDS, with report.json and timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--libraries", default="build/flow/views_libraries.txt",
                        help="the flow's SLOW_LIB_FILES and FAST_LIB_FILES, as ORFS prints them")
    parser.add_argument("--sram-views", default="build/sram_views", help="the SRAM views that sign-off reads")
    parser.add_argument("--timing", default=",".join(SESSIONS),
                        help="MODE:CORNER sessions compared with sign-off, or none")
    parser.add_argument("--out", default="build/check_views", help="folder for the sessions' logs and listings")
    options = parser.parse_args()
    sessions = [] if options.timing == "none" else options.timing.split(",")
    if any(session not in SESSIONS for session in sessions):
        parser.error("--timing takes some of %s, or none" % ",".join(SESSIONS))

    views_dir = Path(options.views)
    lef_path = options.lef or views_dir / ("%s.lef" % DESIGN)
    sdc_path = options.sdc or views_dir / ("%s_%s.sdc" % (DESIGN, options.mode))
    gds_path = options.gds or views_dir / "6_final.gds"
    netlist_path = options.netlist or views_dir / "6_final.v"
    liberty_paths = {corner: views_dir / ("%s_%s.lib" % (DESIGN, corner)) for corner in CORNERS}
    for entry in options.liberty:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            parser.error("--liberty takes slow=FILE or fast=FILE")
        liberty_paths[corner] = Path(path)

    try:
        outline = read_outline(options.config)
        plan = read_floorplan(options.floorplan)
        lef = read_lef(lef_path)
        views = {corner: read_liberty(path) for corner, path in liberty_paths.items()}
        sdc = read_sdc(sdc_path)
        arrival_paths = options.arrivals or [views_dir / ("mean_arrival_%s.json" % corner) for corner in CORNERS]
        arrivals = read_arrivals(arrival_paths, gds_path)
        tied = read_tied_outputs(netlist_path)
        print("views: %s, %s" % (lef_path, ", ".join("%s (%s, %s V, %s C)" % (view["path"], corner,
              view["voltage"], view["temperature"]) for corner, view in views.items())))
        print("budgets: %s; mean clock arrivals: %s" % (sdc_path, ", ".join(str(path) for path in arrival_paths)))
        port_sets = [{name for name, pin in view["pins"].items()} for view in views.values()]
        if any(ports != port_sets[0] for ports in port_sets):
            raise CannotRun("the Liberty views list different ports")
        results = [check_lef(lef, plan, outline, port_sets[0]), check_timing(sdc, views, arrivals, options.mode, tied)]
        if sessions:
            sdc_paths = {"func": Path(options.sdc) if options.sdc else views_dir / ("%s_func.sdc" % DESIGN),
                         "shift": Path(options.shift_sdc) if options.shift_sdc else views_dir / ("%s_shift.sdc" % DESIGN)}
            results.append(check_against_signoff(sessions, views_dir, sdc_paths, options))
    except CannotRun as error:
        print("FAIL: check_views can't run: %s" % error)
        return 2

    matches = sum(result.matches for result in results)
    mismatches = sum(result.mismatches for result in results)
    unchecked = sum(result.unchecked for result in results)
    verdict = "FAIL" if mismatches else "PASS"
    print("%s: check_views: %d matches, %d mismatches, %d items not compared" % (verdict, matches, mismatches, unchecked))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
