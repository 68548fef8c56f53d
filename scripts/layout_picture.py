#!/usr/bin/env python3
# layout_picture.py DEF PNG [pixels per micron] [LEF ...]: standard cells coloured by unit, macros and spare groups outlined
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

KIT_LEF = Path("/opt/orfs/flow/platforms/asap7/lef")
BACKGROUND = (20, 20, 28)

# unit colours by instance name; bank logic alternates between two greens
UNITS = [
    (r"^u_deinterleaver\.g_channel\\?\[(\d+)", None),
    (r"^u_deinterleaver", (255, 200, 0)),
    (r"^u_rs_decoder", (0, 200, 255)),
    (r"^u_mpeg_sync", (60, 120, 255)),
    (r"^u_egress_fifo", (180, 80, 255)),
    (r"^u_ahb_registers|^u_settings_sync|^u_status", (255, 80, 180)),
    (r"^arrival_", (255, 60, 60)),
    (r"^u_ingress", (255, 200, 0)),
    (r"^u_(metrics|depuncture|acs|path|best)", (0, 200, 255)),
    (r"^u_traceback", (60, 120, 255)),
    (r"^u_uncoded", (120, 255, 120)),
    (r"^u_framer", (255, 80, 180)),
]
BANK_COLOURS = [(120, 255, 120), (60, 200, 60)]
SPARE_COLOUR = (255, 255, 255)
SPARE_MARGIN = 1.0


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)$(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def colour(name):
    if name.startswith("spare_"):
        return SPARE_COLOUR
    for pattern, value in UNITS:
        match = re.match(pattern, name)
        if match and value is None:
            return BANK_COLOURS[int(match.group(1)) % 2]
        if match:
            return value
    if name.startswith(("input", "output")):
        return (255, 255, 0)
    return (150, 150, 150)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def draw(def_path, png_path, scale, extra_lefs):
    lefs = sorted(KIT_LEF.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(KIT_LEF.glob("fake*.lef")) + extra_lefs
    sizes = macro_sizes(lefs)
    text = Path(def_path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"- (\S+) (\S+)(?: \+ \w+ \S+)* \+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)"
    macros = []
    groups = {}
    for match in re.finditer(pattern, components):
        name, master, orient = match.group(1), match.group(2), match.group(5)
        x = float(match.group(3)) / dbu
        y = float(match.group(4)) / dbu
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith(("fakeram", "fakereg", "fec_quad")):
            macros.append((master, x, y, cell_width, cell_height))
            continue
        group = re.match(r"spare_g(\d+)_", name)
        if group:
            box = groups.setdefault(group.group(1), [x, y, x + cell_width, y + cell_height])
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + cell_width), max(box[3], y + cell_height)]
        x0 = int(x * scale)
        y0 = int(height - (y + cell_height) * scale)
        x1 = max(x0 + 1, int((x + cell_width) * scale))
        y1 = max(y0 + 1, int(height - y * scale))
        image[max(y0, 0):y1, x0:x1] = colour(name)

    for master, x, y, macro_width, macro_height in macros:
        x0, x1 = int(x * scale), int((x + macro_width) * scale)
        y0, y1 = int(height - (y + macro_height) * scale), int(height - y * scale)
        fill = (90, 40, 50) if master == "fec_quad" else (40, 70, 40)
        edge = (255, 120, 140) if master == "fec_quad" else (140, 220, 140)
        region = image[y0:y1, x0:x1]
        region[(region == BACKGROUND).all(axis=2)] = fill
        image[y0:y1, x0:x0 + 2] = edge
        image[y0:y1, x1 - 2:x1] = edge
        image[y0:y0 + 2, x0:x1] = edge
        image[y1 - 2:y1, x0:x1] = edge

    for left, bottom, right, top in groups.values():
        x0 = max(int((left - SPARE_MARGIN) * scale), 0)
        x1 = min(int((right + SPARE_MARGIN) * scale), width - 1)
        y0 = max(int(height - (top + SPARE_MARGIN) * scale), 0)
        y1 = min(int(height - (bottom - SPARE_MARGIN) * scale), height - 1)
        image[y0:y1 + 1, x0] = SPARE_COLOUR
        image[y0:y1 + 1, x1] = SPARE_COLOUR
        image[y0, x0:x1 + 1] = SPARE_COLOUR
        image[y1, x0:x1 + 1] = SPARE_COLOUR

    image[0:2, :] = (200, 200, 200)
    image[-2:, :] = (200, 200, 200)
    image[:, 0:2] = (200, 200, 200)
    image[:, -2:] = (200, 200, 200)
    write_png(png_path, image)


if __name__ == "__main__":
    draw(sys.argv[1], sys.argv[2], float(sys.argv[3]) if len(sys.argv) > 3 else 1.6, sys.argv[4:])
