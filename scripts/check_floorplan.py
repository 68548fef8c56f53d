#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan, scan and spare cell targets.

usage: check_floorplan.py CONFIG.mk PLACED.def LAYOUT.log... [--spares-used LIST]
"""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import numpy

# targets of the partition
OUTLINE = (63.821, 96.002)
UTILIZATION = 52.0
UTILIZATION_CEILING = 65.0
ASPECT = 1.5
TOP_LAYER = "M5"
PIN_LAYER = "M4"
SCAN_CHAINS = 4
CHAIN_SPREAD = 0.05
STRIP_DENSITY_TOLERANCE = 10.0
REGISTER = re.compile(r"(SDF|DFF|ASYNC_DFF)")
SPARE = re.compile(r"spare_g\d+_([a-z0-9]+)_\d+$")
GROUP = re.compile(r"(spare_g\d+)_")
TIE = re.compile(r"TIE(HI|LO)")
TIE_NET = re.compile(r"spare_g\d+_(zero|one)_\d+$")
FLOP_SCAN_PINS = ("CLK", "SE", "SI")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# pin groups from south to north along the east edge
PIN_GROUPS = [
    ("symbols", r"sym_"),
    ("ingress", r"in_"),
    ("clock and reset", r"(clk|rst_n)$"),
    ("settings and status", r"(cfg_|stat_|quad_id)"),
    ("scan", r"scan_"),
]

faults = []
units = 1000


def beyond(distance, limit):
    """A distance over the limit, both taken exactly in half database units, as the flow's reach step takes them."""
    return round(2 * distance * units) > round(2 * limit * units)


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


def settings(path):
    values = {}
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = " ".join(match.group(2).split())
    return values


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_lefs(masters):
    sizes = {}
    pins = defaultdict(dict)
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    for path in glob.glob(os.path.join(lef_folder, "*.lef")):
        with open(path) as handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
    return sizes, pins


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    global units
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in statements(text, "PINS"):
        name = unescape(entry.split()[1])
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[name] = {
            "layers": layers,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "supply": bool(use and use.group(1) in ("POWER", "GROUND")),
        }

    # a routed net's wiring follows its terminals and has points in the same brackets
    nets = {}
    for entry in statements(text, "NETS"):
        name = unescape(entry.split()[1])
        terminals = entry.split(" + ")[0]
        nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", terminals)]

    special_layers = set()
    for entry in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))

    blockages = []
    for entry in statements(text, "BLOCKAGES"):
        density = re.search(r"PARTIAL ([\d.]+)", entry)
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if density and box:
            blockages.append((float(density.group(1)), [int(value) / units for value in box.groups()]))

    return die, components, pins, nets, special_layers, blockages


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_logs(paths):
    # a strap that overlaps a supply pin by less than a via leaves that crossing open
    if not paths:
        fault("no layout log given")
    for path in paths:
        with open(path, errors="replace") as log:
            open_crossings = sum("PDN-0110" in line for line in log)
        if open_crossings:
            fault(f"{path}: {open_crossings} grid crossings left without a via (PDN-0110)")


def clock_port(instance, components, nets, net_of, directions):
    """Port that a register's clock pin reaches back through buffers, inverters and clock gates."""
    net = net_of.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        drivers = [owner for owner, pin in nets[net]
                   if owner != "PIN" and directions[components[owner]["master"]].get(pin) == "OUTPUT"]
        if not drivers:
            ports = [pin for owner, pin in nets[net] if owner == "PIN"]
            return ports[0] if ports else None
        master = components[drivers[0]]["master"]
        if master.startswith("ICG"):
            net = net_of.get((drivers[0], "CLK"))
        elif re.match(r"(BUF|INV|HB)", master):
            net = net_of.get((drivers[0], "A"))
        else:
            return None
    return None


def nearest(points, places):
    distances = numpy.full(len(points), numpy.inf)
    for start in range(0, len(points), 4096):
        block = points[start:start + 4096]
        distances[start:start + 4096] = numpy.abs(block[:, None, :] - places[None, :, :]).sum(axis=2).min(axis=1)
    return distances


def scan_repeaters(components, nets, net_of):
    """Buffers and inverters whose loads are scan inputs and scan outputs alone, through further such cells."""
    found = set()

    def scan_only(name, depth=0):
        net = net_of.get((name, "Y"))
        if net is None or depth > 16:
            return False
        for instance, pin in nets[net]:
            if instance == name:
                continue
            if instance == "PIN" and pin.startswith("scan_out"):
                continue
            if instance != "PIN" and pin == "SI":
                continue
            if instance != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", components[instance]["master"]) \
                    and scan_only(instance, depth + 1):
                continue
            return False
        return True

    for name, component in components.items():
        if re.match(r"(BUF|INV|HB)", component["master"]) and not name.startswith("spare_") and scan_only(name):
            found.add(name)
    return found


def check_spares(config, components, sizes, clocks, repeaters):
    """Spares of every kind, every standard cell within the plan's gap of a spare of each kind, and every
    register within it of a spare flop on its own clock."""
    missing = [name for name in ("SPARE_CELLS", "SPARE_MAX_GAP", "SPARE_CLOCKS") if name not in config]
    for name in missing:
        fault(f"setting {name} is missing")
    if missing:
        return
    limit = float(config["SPARE_MAX_GAP"])
    spare_clocks = config["SPARE_CLOCKS"].split()
    kinds = {}
    for entry in config["SPARE_CELLS"].split():
        kind, master, _ = entry.split(":")
        kinds[kind] = master

    spares = defaultdict(list)
    areas = defaultdict(float)
    for name, component in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        kind = match.group(1)
        if kind in ("tielo", "tiehi"):
            continue
        if kind not in kinds:
            fault(f"spare {name} is of no kind in SPARE_CELLS")
            continue
        if component["master"] != kinds[kind]:
            fault(f"spare {name} is a {component['master']}, not {kinds[kind]}")
        if component["x"] is None or component["status"] != "FIXED":
            fault(f"spare {name} is not fixed in place")
            continue
        width, height = sizes[component["master"]]
        spares[kind].append((name, component["x"] + width / 2, component["y"] + height / 2))
        areas[kind] += width * height

    standard = [(name, c) for name, c in components.items()
                if c["x"] is not None and c["master"] in sizes and sizes[c["master"]][1] < 1.0
                and not name.startswith("spare_") and not re.match(r"(TAPCELL|FILLER|DECAP)", c["master"])]
    names = [name for name, _ in standard]
    centres = numpy.array([(c["x"] + sizes[c["master"]][0] / 2, c["y"] + sizes[c["master"]][1] / 2)
                           for _, c in standard]).reshape(-1, 2)
    total = sum(len(places) for places in spares.values())
    print(f"spares {total} in {len(kinds)} kinds, {sum(areas.values()):.1f} um2, {100.0 * total / max(len(names), 1):.2f}% "
          f"of {len(names)} standard cells")

    # every group within the gap of a cell of the level's own logic, and the spares at least their share of it
    logic = numpy.array([not TIE.match(c["master"]) for _, c in standard], dtype=bool)
    groups = defaultdict(list)
    for places in spares.values():
        for name, x, y in places:
            groups[GROUP.match(name).group(1)].append((x, y))
    share = 100.0 * total / max(int(logic.sum()), 1)
    print(f"spare groups {len(groups)}, spares {total}, {share:.2f}% of {int(logic.sum())} logic cells, "
          f"gap {limit:g} um")
    floor = float(config.get("SPARE_MIN_SHARE", 0))
    if share < floor:
        fault(f"spares are {share:.2f}% of the logic cells, under {floor:g}%")
    for group, places in sorted(groups.items()):
        reach = nearest(numpy.array(places), centres[logic]).min() if logic.any() else numpy.inf
        if beyond(reach, limit):
            fault(f"spare group {group} has no logic cell within {limit:g} um, the nearest lies {reach:.3f} um away")

    # repair's repeaters on a long scan link carry nothing that a fix could change, so they are held to no gap;
    # a link across a bare strip of the top gets them where the spares were removed
    held = numpy.array([name not in repeaters for name in names], dtype=bool)
    print(f"scan link repeaters {len(repeaters)}, held to no spare gap")

    # a spare flop serves a register fix on its own clock, so its gap is measured from the registers of that clock
    register_clocks = numpy.array([clocks.get(name) if REGISTER.match(c["master"]) else "" for name, c in standard])
    unclocked = [name for name, c in standard if REGISTER.match(c["master"]) and clocks.get(name) not in spare_clocks]
    if unclocked:
        fault(f"{len(unclocked)} registers are clocked from no port of SPARE_CLOCKS, such as {unclocked[0]}")
    for kind, master in kinds.items():
        if not spares[kind]:
            fault(f"no spare of kind {kind} ({master})")
            continue
        if not REGISTER.match(master):
            distances = nearest(centres[held], numpy.array([place[1:] for place in spares[kind]]))
            worst = int(distances.argmax()) if len(distances) else None
            gap = float(distances[worst]) if worst is not None else 0.0
            where = names[numpy.flatnonzero(held)[worst]] if worst is not None else "none"
            print(f"spares {kind}: {len(spares[kind])} of {master}, {areas[kind]:.1f} um2, "
                  f"largest gap {gap:.1f} um at {where}")
            if beyond(gap, limit):
                fault(f"cell {where} lies {gap:.3f} um from the nearest spare {kind}, over {limit:g} um")
            continue

        print(f"spares {kind}: {len(spares[kind])} of {master}, {areas[kind]:.1f} um2")
        for name, _, _ in spares[kind]:
            if clocks.get(name) not in spare_clocks:
                fault(f"spare {name} is clocked from {clocks.get(name)}, not from a port of SPARE_CLOCKS")
        for clock in spare_clocks:
            places = numpy.array([place[1:] for place in spares[kind] if clocks.get(place[0]) == clock]).reshape(-1, 2)
            served = numpy.flatnonzero(register_clocks == clock)
            if not len(places):
                print(f"spares {kind} on {clock}: none, for {len(served)} registers")
                if len(served):
                    fault(f"no spare {kind} on {clock} for its {len(served)} registers")
                continue
            distances = nearest(centres[served], places)
            worst = int(distances.argmax()) if len(distances) else None
            gap = float(distances[worst]) if worst is not None else 0.0
            where = names[served[worst]] if worst is not None else "none"
            print(f"spares {kind} on {clock}: {len(places)}, for {len(served)} registers, "
                  f"largest gap {gap:.1f} um at {where}")
            if beyond(gap, limit):
                fault(f"register {where} on {clock} lies {gap:.3f} um from the nearest spare {kind} on {clock}, "
                      f"over {limit:g} um")


def check_spares_in_use(components, nets, net_of, directions, listing):
    """Spares that a fix has taken, against the plan's list of them where one is given."""
    def loads(net, driver):
        return [terminal for terminal in nets.get(net, []) if terminal != driver]

    # a spare flop's output feeds the next scan input, through any buffers that the flow put on the chain
    def scan_only(net, driver, depth=0):
        for instance, pin in loads(net, driver):
            if instance == "PIN" and pin.startswith("scan_out"):
                continue
            if instance != "PIN" and pin == "SI":
                continue
            if instance != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", components[instance]["master"]):
                if depth < 16 and scan_only(net_of.get((instance, "Y")), (instance, "Y"), depth + 1):
                    continue
            return False
        return True

    spares = {}
    in_use = {}
    for name, component in sorted(components.items()):
        match = SPARE.match(name)
        if not match or match.group(1) in ("tielo", "tiehi"):
            continue
        spares[name] = match.group(1)
        master = component["master"]
        flop = bool(REGISTER.match(master))
        taken = False
        for pin, way in directions[master].items():
            net = net_of.get((name, pin))
            if way == "INPUT" and not (flop and pin in FLOP_SCAN_PINS) and not (net and TIE_NET.match(net)):
                taken = True
            if way == "OUTPUT" and net:
                free = scan_only(net, (name, pin)) if flop else not loads(net, (name, pin))
                taken = taken or not free
        if taken:
            in_use[name] = " ".join(f"{pin}={net_of.get((name, pin), '-')}" for pin, way in directions[master].items()
                                    if way in ("INPUT", "OUTPUT"))
    print(f"spares in use {len(in_use)} of {len(spares)}")
    for name, connections in in_use.items():
        print(f"spare in use {name} ({spares[name]}): {connections}")

    if listing is None:
        for name in in_use:
            fault(f"spare {name} is in use, and no list of spares in use was given")
        return
    if not os.path.isfile(listing):
        fault(f"list of spares in use {listing} is missing")
        return
    with open(listing) as handle:
        listed = [line.split("#")[0].strip() for line in handle]
    listed = [name for name in listed if name]
    print(f"spares listed in use {len(listed)} in {listing}")
    for name in listed:
        if name not in spares:
            fault(f"{name} named in {listing} is no spare gate or flop of the level")
        elif name not in in_use:
            fault(f"spare {name} is named in {listing} but not in use")
    for name in in_use:
        if name not in listed:
            fault(f"spare {name} is in use but not named in {listing}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("layout")
    parser.add_argument("logs", nargs="*")
    parser.add_argument("--spares-used")
    arguments = parser.parse_args()

    config = settings(arguments.config)
    die, components, pins, nets, special_layers, blockages = read_def(arguments.layout)
    sizes, directions = read_lefs({component["master"] for component in components.values()})
    net_of = {}
    loads = defaultdict(list)
    for net, terminals in nets.items():
        for instance, pin in terminals:
            net_of[(instance, pin)] = net
            loads[net].append((instance, pin))
    clocks = {name: clock_port(name, components, nets, net_of, directions)
              for name, component in components.items() if REGISTER.match(component["master"])}

    check_spares(config, components, sizes, clocks, scan_repeaters(components, nets, net_of))
    check_spares_in_use(components, nets, net_of, directions, arguments.spares_used)
    check_logs(arguments.logs)

    # the partition's own targets; the top is held to its spares alone
    if config.get("DESIGN_NAME") != "fec_quad":
        return report()

    # flow settings
    if config.get("SCAN_CHAINS") is None or float(config["SCAN_CHAINS"]) != SCAN_CHAINS:
        fault(f"setting SCAN_CHAINS is {config.get('SCAN_CHAINS')}, not {SCAN_CHAINS}")
    outline = [float(value) for value in config.get("DIE_AREA", "").split()]
    if outline != [0.0, 0.0, *OUTLINE]:
        fault(f"setting DIE_AREA is {config.get('DIE_AREA')}, not the frozen outline 0 0 {OUTLINE[0]} {OUTLINE[1]}")
    if config.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        fault(f"signals route up to {config.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")

    # outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    if abs(width - OUTLINE[0]) > 0.001 or abs(height - OUTLINE[1]) > 0.001:
        fault(f"outline {width:.3f} x {height:.3f} um is not the frozen {OUTLINE[0]} x {OUTLINE[1]} um")
    if abs(height / width - ASPECT) > 0.02 * ASPECT:
        fault(f"outline {width:.2f} x {height:.2f} um is not {ASPECT}:1, taller than wide")

    # utilization of the core by cells and macros
    macros = {name: c for name, c in components.items() if c["master"].startswith("fake")}
    cells = {name: c for name, c in components.items() if name not in macros}
    unplaced = [name for name, c in components.items() if c["x"] is None]
    if unplaced:
        fault(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values())
    utilization = 100.0 * area / (width * height)
    print(f"utilization {utilization:.1f}%")
    if not UTILIZATION - 1.0 <= utilization <= UTILIZATION_CEILING:
        fault(f"utilization {utilization:.1f}% lies outside {UTILIZATION:g} to {UTILIZATION_CEILING:g}%")

    # macros flush against the west edge, pins facing east, apart from each other
    halo_x = float(config.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", 0))
    boxes = {}
    for name, macro in sorted(macros.items()):
        if macro["orient"] != "FN":
            fault(f"macro {name} is {macro['orient']}, not mirrored (MY) with its pins east")
        if macro["x"] is not None and abs(macro["x"] - die[0]) > 0.001:
            fault(f"macro {name} stands {macro['x'] - die[0]:.3f} um off the west edge")
        if macro["x"] is not None:
            boxes[name] = box_of(macro, sizes)
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlap(boxes[name], boxes[other]) > 0:
                fault(f"macros {name} and {other} overlap")

    # keep-outs: no cell in a halo, and the hold buffer strips beside the SRAM pins
    for name, box in boxes.items():
        halo = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        inside = [cell for cell, c in cells.items() if c["x"] is not None and overlap(halo, box_of(c, sizes)) > 1e-6]
        if inside:
            fault(f"{len(inside)} cells inside the halo of {name}, such as {inside[0]}")
        strips = [(density, strip) for density, strip in blockages
                  if 0 <= strip[0] - box[2] < 2.0 and strip[1] < box[3] and strip[3] > box[1]]
        if not strips:
            fault(f"no hold buffer strip beside the pins of {name}")
        for density, strip in strips:
            used = sum(overlap(strip, box_of(c, sizes)) for c in cells.values() if c["x"] is not None)
            share = 100.0 * used / ((strip[2] - strip[0]) * (strip[3] - strip[1]))
            if share > density + STRIP_DENSITY_TOLERANCE:
                fault(f"hold buffer strip beside {name} is {share:.0f}% full, over {density:.0f}%")

    # pins: signals on the east edge by group from south to north, supplies on the top layer
    extents = []
    for group, pattern in PIN_GROUPS:
        ys = [pin["y"] for name, pin in pins.items() if not pin["supply"] and re.match(pattern, name) and pin["y"] is not None]
        if ys:
            extents.append((group, min(ys), max(ys)))
    for (group, _, high), (next_group, low, _) in zip(extents, extents[1:]):
        if high >= low:
            fault(f"pins of {group} reach past those of {next_group} on the east edge")
    for name, pin in sorted(pins.items()):
        high = [layer for layer in pin["layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_LAYER)]
        if high:
            fault(f"pin {name} has shapes on {high}, above {TOP_LAYER}")
        if pin["supply"]:
            if TOP_LAYER not in pin["layers"]:
                fault(f"supply pin {name} has no shape on {TOP_LAYER} for the top to reach")
            continue
        if pin["x"] is None or abs(pin["x"] - die[2]) > 0.5:
            fault(f"pin {name} is not on the east edge")
        if pin["layers"] != [PIN_LAYER]:
            fault(f"pin {name} is on {pin['layers']}, not {PIN_LAYER}")

    # routing layers
    above = sorted(layer for layer in special_layers if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_LAYER))
    if above:
        fault(f"supply wires on {above}, above {TOP_LAYER}")

    # scan chains from scan_in to scan_out, through flops and any buffers that the flow added
    flops = {name for name, c in cells.items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in cells.items() if re.match(r"DFF", c["master"])]
    if plain:
        fault(f"{len(plain)} flops have no scan, such as {plain[0]}")

    chained = defaultdict(int)
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        for _ in range(len(flops) + 1000):
            if net is None:
                break
            if ("PIN", f"scan_out[{chain}]") in nets[net]:
                break
            step = None
            for instance, pin in loads[net]:
                if pin == "SI" and instance in flops:
                    order.append(instance)
                    step = net_of.get((instance, "QN"))
                    break
            else:
                for instance, pin in loads[net]:
                    if re.match(r"(BUF|INV|HB)", cells.get(instance, {}).get("master", "")) and pin == "A":
                        step = net_of.get((instance, "Y"))
                        break
            net = step
        if net is None or ("PIN", f"scan_out[{chain}]") not in nets.get(net, []):
            fault(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        roots = {clocks.get(flop) for flop in order}
        if len(roots) != 1:
            fault(f"scan chain {chain} crosses clock domains {sorted(str(root) for root in roots)}")
        if order and re.search(r"(^|[./])stage1(\[|\.|\$|$)", order[-1]):
            fault(f"scan chain {chain} ends on the synchronizer stage {order[-1]}")
        for flop in order:
            chained[flop] += 1
        lengths.append(len(order))
        print(f"scan chain {chain}: {len(order)} flops, clock {sorted(str(root) for root in roots)}")
    missing = [flop for flop in flops if chained[flop] == 0]
    twice = [flop for flop in flops if chained[flop] > 1]
    if missing:
        fault(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if twice:
        fault(f"{len(twice)} scan flops on several chains, such as {sorted(twice)[0]}")
    if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD * max(lengths) + 1:
        fault(f"scan chains are unbalanced: {lengths}")

    return report()


def report():
    if faults:
        print(f"floorplan check: {len(faults)} faults")
        return 1
    print("floorplan check: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
