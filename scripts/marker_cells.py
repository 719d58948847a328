"""Counts detailed-route markers by the master of the cell under each one.

usage: openroad -python scripts/marker_cells.py ROUTED.odb DRC_REPORT
"""
import collections
import re
import sys

import odb

if len(sys.argv) < 3:
    sys.exit(__doc__)
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
box = re.compile(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)')

# cells in a 1 um grid, and the number of each master
tile = dbu
population = collections.Counter()
grid = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    master = re.sub(r'_ASAP7.*', '', inst.getMaster().getName())
    population[master] += 1
    outline = inst.getBBox()
    for x in range(outline.xMin() // tile, outline.xMax() // tile + 1):
        for y in range(outline.yMin() // tile, outline.yMax() // tile + 1):
            grid[x, y].append((inst, master))

# A marker belongs to every cell whose outline holds its centre, within
# 0.06 um on either side, so that a marker on a cell edge counts for both.
margin = int(0.06 * dbu)
keep_out = collections.Counter()
every = collections.Counter()
totals = collections.Counter()
with open(sys.argv[2]) as report:
    entries = report.read().split('violation type: ')[1:]
for entry in entries:
    kind = entry.split('\n')[0].strip()
    found = box.search(entry)
    if not found:
        sys.exit('marker without a box: %s' % entry.split('\n')[0])
    x0, y0, x1, y1 = (int(round(float(found.group(index)) * dbu)) for index in range(1, 5))
    layer = found.group(5)
    centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
    is_keep_out = kind == 'Lef58EolKeepOut' and layer == 'M2'
    totals['M2 end-of-line keep-out' if is_keep_out else 'other'] += 1
    for inst, master in grid[centre_x // tile, centre_y // tile]:
        outline = inst.getBBox()
        if outline.xMin() - margin <= centre_x <= outline.xMax() + margin and \
                outline.yMin() <= centre_y <= outline.yMax():
            every[master] += 1
            if is_keep_out:
                keep_out[master] += 1

print('markers: %s' % ', '.join('%d %s' % (count, name) for name, count in sorted(totals.items())))
print('%-10s %6s %8s %8s %8s' % ('master', 'count', 'M2eolKO', 'all', 'all/100'))
for master, count in every.most_common(20):
    print('%-10s %6d %8d %8d %8.1f' % (master, population[master], keep_out[master], count,
                                          100.0 * count / population[master]))
