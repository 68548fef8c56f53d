#!/usr/bin/env python3
"""Count the cells of a netlist whose outputs drive nothing, spares, fillers, taps and ties aside.

usage: loadless_cells.py NETLIST.v LEF...
"""
import re
import sys
from collections import defaultdict

EXEMPT_NAME = re.compile(r"spare_")
EXEMPT_MASTER = re.compile(r"(TAPCELL|FILL|DECAP|TIEHI|TIELO)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[[^\]]*\]|'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|\S")


def directions(paths):
    found = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    found[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return found


def net_names(tokens):
    """Nets of a connection: a name with an optional bit, or a concatenation of them."""
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token[0] in "\\_" or token[0].isalpha():
            name = token.rstrip()
            if index + 1 < len(tokens) and tokens[index + 1].startswith("["):
                name += tokens[index + 1]
                index += 1
            names.append(name.lstrip("\\"))
        index += 1
    return names


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|\bendmodule\b", "", handle.read())
    ports = {}
    instances = []
    assigned = set()
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("module", "wire"):
            continue
        if tokens[0] in ("input", "output", "inout"):
            names = [token for token in tokens[1:] if not token.startswith("[") and token != ","]
            for name in names:
                ports[name.lstrip("\\")] = tokens[0]
            continue
        if tokens[0] == "assign":
            equals = tokens.index("=")
            assigned.update(net_names(tokens[equals + 1:]))
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            continue
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 2
                for end in range(start, len(tokens)):
                    depth += tokens[end] == "("
                    depth -= tokens[end] == ")"
                    if depth == 0:
                        break
                pins[pin] = net_names(tokens[start + 1:end])
                index = end
            index += 1
        instances.append((name, master, pins))
    return ports, instances, assigned


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    netlist = sys.argv[1]
    pin_ways = directions(sys.argv[2:])
    ports, instances, assigned = read_netlist(netlist)

    loaded = set(assigned)
    unknown = set()
    for name, master, pins in instances:
        if master not in pin_ways:
            unknown.add(master)
            continue
        for pin, nets in pins.items():
            if pin_ways[master].get(pin) in ("INPUT", "INOUT"):
                loaded.update(nets)

    def drives(net):
        return net in loaded or ports.get(re.sub(r"\[\d+\]$", "", net)) in ("output", "inout")

    for master in sorted(unknown):
        print(f"FAIL no LEF gives the pins of {master}")

    checked = 0
    loadless = []
    for name, master, pins in instances:
        if master in unknown or EXEMPT_NAME.match(name) or EXEMPT_MASTER.match(master):
            continue
        outputs = [pin for pin in pins if pin_ways[master].get(pin) == "OUTPUT"]
        declared = [pin for pin, way in pin_ways[master].items() if way == "OUTPUT"]
        if not declared:
            continue
        checked += 1
        if not any(drives(net) for pin in outputs for net in pins[pin]):
            loadless.append((name, master, {pin: pins[pin] for pin in outputs}))

    for name, master, outputs in loadless:
        connections = " ".join(f"{pin}={','.join(nets) or '-'}" for pin, nets in outputs.items()) or "no output wired"
        print(f"FAIL {name} ({master}) drives nothing: {connections}")
    print(f"loadless cells {len(loadless)} of {checked} cells with outputs in {netlist}")
    if not checked:
        print(f"FAIL no cell with an output read from {netlist}")
    return 1 if loadless or unknown or not checked else 0


if __name__ == "__main__":
    sys.exit(main())
