#!/usr/bin/env python3
"""List the pins of a block's LEF by die edge, with their layers and places, as reStructuredText tables.

usage: lef_pins.py BLOCK.lef
"""
import re
import sys
from pathlib import Path

EDGES = ("west", "north", "east", "south")


def fail(text):
    print(f"lef_pins: FAIL {text}")
    sys.exit(1)


def read_pins(text):
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        fail("no SIZE in the LEF")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL",
                     "direction": direction.group(1).lower() if direction else "", "shapes": shapes})
    return width, height, pins


def edge_of(shape, width, height):
    layer, left, bottom, right, top = shape
    gaps = {"west": left, "east": width - right, "south": bottom, "north": height - top}
    edge = min(gaps, key=gaps.get)
    along = (bottom + top) / 2 if edge in ("west", "east") else (left + right) / 2
    return edge, along, gaps[edge]


def ranges(indices):
    indices = sorted(indices, reverse=True)
    runs, start = [], indices[0]
    for previous, index in zip(indices, indices[1:] + [None]):
        if index is None or index != previous - 1:
            runs.append((start, previous))
            start = index
    return runs


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        fail("usage: lef_pins.py BLOCK.lef")
    width, height, pins = read_pins(Path(sys.argv[1]).read_text())
    if not pins:
        fail("no pins in the LEF")

    # signal pins by edge and bus, each run of consecutive bits on one edge a row
    groups = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            fail(f"pin {pin['name']} has no shape")
        edge, along, gap = edge_of(pin["shapes"][0], width, height)
        if gap > 0.5:
            fail(f"pin {pin['name']} lies {gap:.3f} um inside the {edge} edge")
        bus = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base, index = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        layers = sorted({shape[0] for shape in pin["shapes"]})
        groups.setdefault((edge, base, pin["direction"], tuple(layers)), []).append((index, along))
    rows = []
    for (edge, base, direction, layers), bits in groups.items():
        if bits[0][0] is None:
            rows.append((edge, min(along for index, along in bits), f"``{base}``", direction, layers,
                         [along for index, along in bits]))
            continue
        place = dict(bits)
        for high, low in ranges(list(place)):
            # a run of bits is split where its pins stand apart
            start = low
            for index in range(low, high + 1):
                if index == high or abs(place[index + 1] - place[index]) > 2:
                    name = f"``{base}[{start}]``" if index == start else f"``{base}[{index}:{start}]``"
                    spots = [place[bit] for bit in range(start, index + 1)]
                    rows.append((edge, min(spots), name, direction, layers, spots))
                    start = index + 1
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[1]))
    print(f"Die {width:.2f} x {height:.2f} um, places along the west and east edges from the south, along the north "
          "and south edges from the west.")
    print()
    print(table(["Edge", "Ports", "Direction", "Layer", "Place (um)"],
                [[edge, name, direction, ", ".join(layers),
                  f"{min(spots):.3f}" if len(spots) == 1 else f"{min(spots):.3f} to {max(spots):.3f}"]
                 for edge, first, name, direction, layers, spots in rows], [10, 30, 12, 10, 20]))
    print()

    # supply pins: layer, count and extent of the shapes
    supply = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            widths = sorted({round(min(shape[3] - shape[1], shape[4] - shape[2]), 3) for shape in shapes})
            supply.append([f"``{pin['name']}``", layer, str(len(shapes)), ", ".join(f"{value:g}" for value in widths)])
    if supply:
        print(table(["Net", "Layer", "Shapes", "Width (um)"], supply, [15, 10, 10, 15]))


if __name__ == "__main__":
    main()
