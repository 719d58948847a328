#!/usr/bin/env python3
import json
import os
import re
import sys

WINDOWS = ["full_load", "idle", "partial", "partial_quiet"]
LABELS = {
    "full_load": "full load",
    "idle": "idle",
    "partial": "partial, bus toggling",
    "partial_quiet": "partial, bus quiet",
}
BUDGETS = {"idle": 15.0, "partial": 45.0}
MIN_COVERAGE = 95.0
COLUMNS = ["internal", "switching", "leakage"]

out = sys.argv[1]
parasitics = sys.argv[2] if len(sys.argv) > 2 else ""
failures = []
if os.path.exists(os.path.join(out, "failures.txt")):
    with open(os.path.join(out, "failures.txt")) as file:
        failures = [line.strip() for line in file if line.strip()]


def read_windows():
    windows = {}
    with open(os.path.join(out, "windows.txt")) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 4:
                windows[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))
    return windows


# first and last time stamps of a dump, in ps
def vcd_span(path):
    first = None
    with open(path, "rb") as file:
        for line in file:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        file.seek(0, os.SEEK_END)
        size = file.tell()
        file.seek(max(0, size - (1 << 20)))
        tail = file.read().split(b"\n")
    stamps = [int(line[1:]) for line in tail if re.fullmatch(rb"#\d+", line)]
    return first, stamps[-1] if stamps else None


def read_annotation(path):
    counts = {}
    annotated = None
    with open(path) as file:
        for line in file:
            match = re.match(r"Annotated (\d+) pin activities", line)
            if match:
                annotated = int(match.group(1))
                counts = {}
                continue
            match = re.fullmatch(r"\s*([a-z_]+)\s+(\d+)\s*", line)
            if annotated is not None and match:
                counts[match.group(1)] = int(match.group(2))
            elif annotated is not None and counts:
                break
    return annotated, counts


def read_power(path):
    with open(path) as file:
        groups = json.load(file)
    power = {}
    for column in COLUMNS + ["total"]:
        value = groups["Total"][column] - groups["Macro"][column] - groups["Pad"][column]
        power[column] = value * 1e3
    power["macro"] = groups["Macro"]["total"] * 1e3
    power["design"] = groups["Total"]["total"] * 1e3
    return power


try:
    windows = read_windows()
except OSError as error:
    print(f"POWER FAIL: {error}")
    sys.exit(1)

results = {}
coverage = {}
for window in WINDOWS:
    if window not in windows:
        failures.append(f"{window}: no window")
        continue
    test, start_ns, end_ns = windows[window]
    vcd = os.path.join(out, f"{window}.vcd")
    log = os.path.join(out, f"{window}.sta.log")
    report = os.path.join(out, f"{window}.power.json")
    try:
        first, last = vcd_span(vcd)
        if (first, last) != (start_ns * 1000, end_ns * 1000):
            failures.append(f"{window}: dump spans {first} to {last} ps, window is {start_ns} to {end_ns} ns")
        annotated, counts = read_annotation(log)
        total = sum(counts.values())
        if annotated is None or "vcd" not in counts or total == 0:
            failures.append(f"{window}: no activity annotation in {log}")
        else:
            coverage[window] = 100.0 * counts["vcd"] / total
            if coverage[window] < MIN_COVERAGE:
                failures.append(f"{window}: dump annotates {coverage[window]:.1f}% of pins, under {MIN_COVERAGE:.0f}%")
        results[window] = read_power(report)
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"{window}: {error.__class__.__name__} {error}")

ratios = {}
full = results.get("full_load", {}).get("total")
if full:
    for window in WINDOWS[1:]:
        if window in results:
            ratios[window] = 100.0 * results[window]["total"] / full
elif "full_load" in results:
    failures.append("full load standard-cell power is zero")
for window, budget in BUDGETS.items():
    if window in ratios and ratios[window] > budget:
        failures.append(f"{LABELS[window]} is {ratios[window]:.1f}% of full load, over {budget:.0f}%")
    elif window not in ratios:
        failures.append(f"{LABELS[window]}: no ratio")
if not parasitics:
    failures.append("no parasitics read, figures are a pre-layout estimate")

lines = []
netlist = os.environ.get("POWER_NETLIST", "")
lines.append(f"netlist {netlist}")
lines.append(f"parasitics {parasitics or 'none (pin loads only)'}")
lines.append("typical corner (TT, 0.7 V, 25 C), 1.0 GHz; SRAM power from the typical-only fakeram views")
lines.append("")
header = f"{'window':<24}{'test':<10}{'from ns':>9}{'to ns':>8}{'internal':>10}{'switching':>10}{'leakage':>9}{'cells':>8}{'macros':>8}{'total':>8}{'pins':>7}{'share':>7}"
lines.append(header)
lines.append("")
for window in WINDOWS:
    if window not in windows:
        continue
    test, start_ns, end_ns = windows[window]
    row = f"{LABELS[window]:<24}{test:<10}{start_ns:>9}{end_ns:>8}"
    if window in results:
        power = results[window]
        row += f"{power['internal']:>10.3f}{power['switching']:>10.3f}{power['leakage']:>9.4f}{power['total']:>8.3f}"
        row += f"{power['macro']:>8.3f}{power['design']:>8.3f}"
    else:
        row += f"{'-':>10}{'-':>10}{'-':>9}{'-':>8}{'-':>8}{'-':>8}"
    row += f"{coverage[window]:>6.1f}%" if window in coverage else f"{'-':>7}"
    row += f"{ratios[window]:>6.1f}%" if window in ratios else f"{'-':>7}"
    lines.append(row)
lines.append("")
lines.append("Power in mW. Cells is standard-cell power (internal, switching and leakage), total adds the")
lines.append(f"SRAM macros. Pins is the share of pins annotated from the dump (at least {MIN_COVERAGE:.0f}%). Share is")
lines.append("standard-cell power against full load.")
lines.append("")
for window, budget in BUDGETS.items():
    figure = f"{ratios[window]:.1f}%" if window in ratios else "none"
    lines.append(f"{LABELS[window]}: {figure} of full load, budget {budget:.0f}%")
lines.append(f"{LABELS['partial_quiet']}: {ratios['partial_quiet']:.1f}% of full load, reported only"
             if "partial_quiet" in ratios else f"{LABELS['partial_quiet']}: none")
lines.append("")
verdict = "POWER FAIL: " + "; ".join(failures) if failures else "POWER PASS"
lines.append(verdict)

with open(os.path.join(out, "power.txt"), "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
