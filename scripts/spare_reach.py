#!/usr/bin/env python3
"""Distance from every logic cell of a DEF to the nearest spare cluster's centre."""

import argparse
import math
import re
import sys
from collections import defaultdict

LEFT_OUT = re.compile(r"fill|decap|antenna|RM_IHPSG13", re.I)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]

clusters = defaultdict(list)
logic = []
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
    name, master = match.group(1), match.group(2)
    point = (int(match.group(3)) / units, int(match.group(4)) / units)
    cluster = re.match(r"spare_(\d+)_", name)
    if cluster:
        clusters[cluster.group(1)].append(point)
    elif not LEFT_OUT.search(master):
        logic.append(point)

if not clusters or not logic:
    sys.exit(f"spare reach: {len(clusters)} clusters and {len(logic)} logic cells in {args.def_file}")

centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
           for points in clusters.values()]
spread = max(math.dist(point, centre) for points, centre in zip(clusters.values(), centres) for point in points)
reach = sorted(min(math.dist(point, centre) for centre in centres) for point in logic)
manhattan = max(min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y in logic)

print(f"clusters {len(centres)}, cells of a cluster within {spread:.1f} um of its centre")
print(f"logic cells {len(logic)}: nearest cluster centre at most {reach[-1]:.1f} um "
      f"({manhattan:.1f} um along x and y), 99% within {reach[int(0.99 * len(reach))]:.1f} um, "
      f"half within {reach[len(reach) // 2]:.1f} um")
