#!/usr/bin/env python3
"""Check that a top GDS places a block the given number of times and carries the block's own layout.

usage: gds_places.py LAYOUT.gds TOP BLOCK COUNT
"""
import sys

import klayout.db as db


def fail(text):
    print(f"gds_places: FAIL {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: gds_places.py LAYOUT.gds TOP BLOCK COUNT")
    path, top_name, block_name, count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    block = layout.cell(block_name)
    if top is None or block is None:
        fail(f"{path} has no cell {top_name if top is None else block_name}")

    places = [instance for instance in top.each_inst() if instance.cell_index == block.cell_index()]
    if len(places) != count:
        fail(f"{top_name} places {block_name} {len(places)} times, not {count}")

    # a block merged as an empty cell has no shapes of its own below it
    shapes = sum(block.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
    if not shapes:
        fail(f"{block_name} has no layout in {path}")

    for instance in places:
        box = instance.bbox().to_dtype(layout.dbu)
        print(f"gds_places: {block_name} at {box.left:.3f}, {box.bottom:.3f} ({instance.dtrans})")
    print(f"gds_places: {top_name} places {block_name} {count} times, with shapes on {shapes} layers")


if __name__ == "__main__":
    main()
