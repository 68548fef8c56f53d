#!/usr/bin/env python3
# metal_picture.py FIXED.def FIX.tsv PNG [pixels per micron]: the wiring that the metal fix changed, by layer, over
# the cells around its spare group; the spares in use are outlined in red and the other cells in grey
import re
import sys
from pathlib import Path

import numpy as np

from def_splice import nets_section, read_manifest
from eco_picture import components
from layout_picture import BACKGROUND, KIT_LEF, macro_sizes, write_png

CELLS = (70, 70, 80)
SPARES = (255, 60, 60)
LAYERS = {"M1": (150, 150, 150), "M2": (80, 160, 255), "M3": (80, 230, 120), "M4": (255, 200, 60),
          "M5": (230, 110, 255)}
MARGIN = 12.0


def manifest(path):
    lines = read_manifest(path)
    spares = [line[1] for line in lines if line and line[0] == "spare"]
    nets = [line[1] for line in lines if line and line[0] in ("tap", "new", "tie", "old")]
    return spares, nets


def segments(entry, dbu):
    """Points of each wire and via of a net's routing, by layer, in microns."""
    found = []
    for element in re.split(r"\bNEW\b|\+ ROUTED", entry)[1:]:
        words = element.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", element)
        x = y = None
        path = []
        for px, py in points:
            x = x if px == "*" else float(px) / dbu
            y = y if py == "*" else float(py) / dbu
            path.append((x, y))
        via = words[-1] if words[-1].startswith("VIA") else None
        found.append((layer, path, via))
    return found


def main():
    text = Path(sys.argv[1]).read_text()
    spares, nets = manifest(sys.argv[2])
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 40.0
    dbu, placed = components(text)
    places = {name: (master, x, y) for name, (master, x, y, orient) in placed.items()}
    sizes = macro_sizes(sorted(KIT_LEF.glob("asap7sc7p5t_28_*_1x_220121a.lef")))
    xs = [places[name][1] for name in spares]
    ys = [places[name][2] for name in spares]

    before, entries, order, after = nets_section(text)
    routes = {name: segments(entries[name], dbu) for name in order if name in nets}
    missing = sorted(set(nets) - set(routes))
    if missing:
        sys.exit(f"metal_picture: FAIL nets not in the layout: {' '.join(missing)}")
    x0, y0 = min(xs) - MARGIN, min(ys) - MARGIN
    x1, y1 = max(xs) + MARGIN, max(ys) + MARGIN
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def box(left, bottom, right, top, colour, outline=False):
        c0, c1 = int((left - x0) * scale), int((right - x0) * scale)
        r0, r1 = height - 1 - int((top - y0) * scale), height - 1 - int((bottom - y0) * scale)
        c0, c1 = max(c0, 0), min(c1, width - 1)
        r0, r1 = max(r0, 0), min(r1, height - 1)
        if c1 < c0 or r1 < r0:
            return
        if outline:
            image[r0:r1 + 1, [c0, c1]] = colour
            image[[r0, r1], c0:c1 + 1] = colour
        else:
            image[r0:r1 + 1, c0:c1 + 1] = colour

    for name, (master, x, y) in places.items():
        if master not in sizes or not (x0 - 1 < x < x1 and y0 - 1 < y < y1):
            continue
        cell_width, cell_height = sizes[master]
        box(x, y, x + cell_width, y + cell_height, SPARES if name in spares else CELLS, outline=True)

    half = 1.5 / scale
    for net in routes.values():
        for layer, path, via in net:
            colour = LAYERS.get(layer, (255, 255, 255))
            if via:
                x, y = path[0]
                box(x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half, (255, 255, 255))
            for (ax, ay), (bx, by) in zip(path, path[1:]):
                box(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, colour)
    write_png(sys.argv[3], image)
    print(f"metal_picture: {len(routes)} nets, window {x0:.1f} {y0:.1f} to {x1:.1f} {y1:.1f} um, {width}x{height}")


if __name__ == "__main__":
    main()
