#!/usr/bin/env python3
"""New partition port budgets from one flat run: rebudget.py FLAT.csv PARTITION.csv

Each group's flat setup slack (func, SS, worst of the four places) is shared between the partition and
the top: the partition keeps half of it, and for the room flags, which cross from one partition to
another, each end keeps a quarter. A budget moves by the difference between that share and the
partition's own slack, rounded toward zero to 5 ps.
"""
import csv
import math
import re
import sys

# partition groups: constraint ports in constraints/fec_quad.sdc, direction, share of the flat slack
GROUPS = [
    ("ingress", "in_valid", "input", 0.5),
    ("ready", "in_ready", "output", 0.5),
    ("room", "in_room", "output", 0.25),
    ("peers", "in_peer_room", "input", 0.25),
    ("symbols", "sym_valid", "output", 0.5),
    ("settings", "cfg_enable", "input", 0.5),
    ("status", "stat_locked", "output", 0.5),
    ("reset", "rst_n", "input", 0.5),
]


def budgets(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_(input|output)_delay \{\*\}\$outside -max (\d+) \[get_ports (\{[^}]*\}|\S+)\]", line)
            if match:
                for port in match.group(3).strip("{}").split():
                    found[port.replace("[*]", "")] = int(match.group(2))
    return found


def main():
    flat = {}
    with open(sys.argv[1]) as handle:
        for row in csv.reader(handle):
            if row[:2] != ["func", "SS"] or row[2] == "all" or not row[4]:
                continue
            value = float(row[4])
            flat[row[3]] = min(value, flat.get(row[3], value))
    partition = {}
    with open(sys.argv[2]) as handle:
        for row in csv.DictReader(handle):
            if row["mode"] == "func" and row["corner"] == "SS":
                partition[row["group"]] = float(row["setup_wns_ps"])
    current = budgets("constraints/fec_quad.sdc")

    print(f"{'group':9} {'flat':>8} {'partition':>9} {'top':>8} {'share':>6} {'move':>6} {'budget':>7} {'new':>6}")
    for group, port, direction, share in GROUPS:
        if group not in flat or group not in partition or port not in current:
            sys.exit(f"rebudget: no figure for {group}")
        flat_slack = flat[group]
        own = partition[group]
        target = share * flat_slack
        move = 5 * math.trunc((target - own) / 5)
        new = current[port] - move
        print(f"{group:9} {flat_slack:8.1f} {own:9.1f} {flat_slack - own:8.1f} {share:6.2f} {move:+6d} "
              f"{current[port]:7d} {new:6d}")


if __name__ == "__main__":
    main()
