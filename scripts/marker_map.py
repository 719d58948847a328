#!/usr/bin/env python3
"""Counts detailed-route markers by type and layer, and maps them in bins.

usage: scripts/marker_map.py DRC_REPORT [BIN_UM]
"""
import collections
import re
import sys

if len(sys.argv) < 2:
    sys.exit(__doc__)
report = sys.argv[1]
bin_size = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
box = re.compile(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)')

kind = None
bins = collections.Counter()
kinds = collections.Counter()
with open(report) as lines:
    for line in lines:
        if line.startswith('violation type:'):
            kind = line.split(':', 1)[1].strip()
            continue
        found = box.search(line)
        if not found:
            continue
        x = (float(found[1]) + float(found[3])) / 2
        y = (float(found[2]) + float(found[4])) / 2
        bins[(int(x // bin_size), int(y // bin_size))] += 1
        kinds[(kind, found[5])] += 1

total = sum(kinds.values())
print(f'markers: {total}')
if total == 0:
    sys.exit(0)
for (name, layer), count in kinds.most_common(12):
    print(f'{count:7d}  {name} {layer}')
columns = max(column for column, _ in bins) + 1
print(f'\nmarkers in {bin_size:g} um bins, north at the top')
for row in range(max(row for _, row in bins), -1, -1):
    cells = ''.join(f'{bins.get((column, row), 0):5d}' for column in range(columns))
    print(f'{row * bin_size:6.0f} {cells}')
