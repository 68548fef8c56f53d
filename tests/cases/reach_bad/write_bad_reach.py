#!/usr/bin/env python3
# writes a placed DEF that the spare check must reject: write_bad_reach.py PLACED.def OUT.def
import re
import sys
from pathlib import Path

import numpy

# the first spare group left after placement, ties included, moves as a whole to the point of the die
# farthest from every placed logic cell, where no fix could reach it
text = Path(sys.argv[1]).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
head, rest = text.split("\nCOMPONENTS ", 1)
body, tail = rest.split("\nEND COMPONENTS", 1)

place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
groups = sorted(set(re.findall(r"^\s*- (spare_g\d+)_", body, re.M)))
if not groups:
    sys.exit(f"no spare group in {sys.argv[1]}")
group = groups[0]
logic = []
members = {}
for entry in body.split(";"):
    words = entry.split()
    found = place.search(entry)
    if len(words) < 3 or words[0] != "-" or not found:
        continue
    name, master = words[1], words[2]
    if name.startswith(group + "_"):
        members[name] = (int(found.group(2)), int(found.group(3)))
    elif not name.startswith("spare_") and not re.match(r"(TAPCELL|FILLER|DECAP|TIE|fake|fec_quad)", master):
        logic.append((int(found.group(2)), int(found.group(3))))
if not members or not logic:
    sys.exit(f"no logic cell in {sys.argv[1]}")

step = 2 * units
grid = numpy.array([(x, y) for x in range(die[0], die[2], step) for y in range(die[1], die[3], step)])
cells = numpy.array(logic)
distance = numpy.full(len(grid), numpy.inf)
for start in range(0, len(cells), 2048):
    block = cells[start:start + 2048]
    distance = numpy.minimum(distance, numpy.abs(grid[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1))
spot = grid[int(distance.argmax())]
origin = min(members.values())
shift = (int(spot[0]) - origin[0], int(spot[1]) - origin[1])
print(f"{group}: {len(members)} cells moved by ({shift[0] / units:.1f}, {shift[1] / units:.1f}) um, "
      f"{distance.max() / units:.1f} um from the nearest logic cell")


def moved(match):
    name = match.group(1)
    x, y = members[name]
    return f"{match.group(0).split('+')[0]}+ {match.group(2)} ( {x + shift[0]} {y + shift[1]} )"


body = re.sub(rf"- ({group}_\S+) \S+ (?:\+ SOURCE \w+ )?\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", moved, body)

Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[2]).write_text(head + "\nCOMPONENTS " + body + "\nEND COMPONENTS" + tail)
