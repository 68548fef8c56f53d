#!/usr/bin/env python3
# eco_picture.py START.def ECO.def PNG [pixels per micron] [LEF ...]: the ECO's added cells in red and the places of
# its removed cells in blue, over the other cells in grey
import re
import sys
from pathlib import Path

import numpy as np

from layout_picture import BACKGROUND, KIT_LEF, macro_sizes, write_png

ADDED = (255, 60, 60)
REMOVED = (80, 140, 255)
KEPT = (70, 70, 80)
PATTERN = r"- (\S+) (\S+)(?: \+ \w+ \S+)* \+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)"


def components(text):
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(PATTERN, body):
        found[match.group(1)] = (match.group(2), float(match.group(3)) / dbu, float(match.group(4)) / dbu,
                                 match.group(5))
    return dbu, found


def main():
    start_text = Path(sys.argv[1]).read_text()
    eco_text = Path(sys.argv[2]).read_text()
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 1.6
    lefs = sorted(KIT_LEF.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(KIT_LEF.glob("fake*.lef")) + sys.argv[5:]
    sizes = macro_sizes(lefs)
    dbu, start = components(start_text)
    _, eco = components(eco_text)
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", eco_text).groups()]
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    def paint(cell, value, outline=False):
        master, x, y, orient = cell
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            return
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x0, x1 = int(x * scale), max(int(x * scale) + 1, int((x + cell_width) * scale))
        y0, y1 = int(height - (y + cell_height) * scale), max(int(height - (y + cell_height) * scale) + 1,
                                                             int(height - y * scale))
        if outline:
            image[y0:y1, x0:x0 + 1] = value
            image[y0:y1, x1 - 1:x1] = value
            image[y0:y0 + 1, x0:x1] = value
            image[y1 - 1:y1, x0:x1] = value
        else:
            image[max(y0, 0):y1, x0:x1] = value

    for name, cell in eco.items():
        if cell[0].startswith(("fakeram", "fakereg", "fec_quad")):
            paint(cell, (140, 220, 140) if cell[0] != "fec_quad" else (255, 120, 140), outline=True)
        elif name in start:
            paint(cell, KEPT)
    physical = ("TAPCELL", "FILLER", "DECAP")
    removed = [cell for name, cell in start.items() if name not in eco and not cell[0].startswith(physical)]
    added = [cell for name, cell in eco.items() if name not in start and not cell[0].startswith(physical)]
    for cell in removed:
        paint(cell, REMOVED)
    for cell in added:
        paint(cell, ADDED)
    write_png(sys.argv[3], image)
    print(f"eco_picture: {len(added)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
