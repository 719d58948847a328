#!/usr/bin/env python3
"""Prints power.sources for signoff/yadkin_nfa.toml.

Bumps stand at a 50 um pitch from (25, 25) um in block coordinates, VDD at
(25, 25) and the nets alternating along rows and columns. Each bump lands on a
16 um pad over the two M9 straps of its net that flow/pdn.tcl draws under the
bump column, so each landing is given as three points along each strap.
"""
import sys

die_width, die_height, margin = (float(value) for value in sys.argv[1:4])
strap_centres = {"VDD": (-4.8, 1.6), "VSS": (-1.6, 4.8)}
points = {"VDD": [], "VSS": []}
columns = [25.0 + 50.0 * i for i in range(10) if 25.0 + 50.0 * i + 5.6 <= die_width - margin]
rows = [25.0 + 50.0 * j for j in range(10) if 25.0 + 50.0 * j + 5.6 <= die_height - margin]
for i, x in enumerate(columns):
    for j, y in enumerate(rows):
        net = "VDD" if (i + j) % 2 == 0 else "VSS"
        for offset in strap_centres[net]:
            for along in (-6.0, 0.0, 6.0):
                points[net].append('["M9", %.1f, %.1f]' % (x + offset, y + along))
for net in ("VDD", "VSS"):
    print("sources.%s = [%s]" % (net, ", ".join(points[net])))
