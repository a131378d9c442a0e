#!/usr/bin/env python3
"""Boxes of the cells that an ECO added: python3 eco_cells.py RELEASE_DEF ECO_DEF LEF... > MARKS"""

import re
import sys

# Check the arguments
if len(sys.argv) < 4:
    sys.exit("usage: eco_cells.py RELEASE_DEF ECO_DEF LEF...")
release_def, eco_def, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

# Read the cell sizes
sizes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))


# Read a DEF's placed components by name
def components(path):
    placed = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                placed[name] = (master, int(x) / units, int(y) / units, orient)
    return placed


release = components(release_def)
eco = components(eco_def)

# Print the new cells, fill aside
count = 0
for name, (master, x, y, orient) in sorted(eco.items()):
    if name in release or master.startswith("sg13g2_fill"):
        continue
    width, height = sizes.get(master, (1.0, 1.0))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    print(f"{x:.3f} {y:.3f} {x + width:.3f} {y + height:.3f}")
    count += 1
print(f"eco_cells: {count} new cells of {len(eco)} in {eco_def}", file=sys.stderr)
