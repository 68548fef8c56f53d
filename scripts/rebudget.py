#!/usr/bin/env python3
"""New partition port budgets from one flat run: rebudget.py FLAT.csv PARTITION.csv

Each group's flat setup slack (func, SS, worst of the four places) is shared between the partition and
the top: the partition keeps the share that the port groups give it. A budget moves by the difference
between that share and the partition's own slack, rounded toward zero to 5 ps. The budgets are the port
delays that the partition run held.
"""
import csv
import math
import sys

GROUPS_FILE = "constraints/fec_quad_port_groups.txt"


def main():
    shares = {}
    with open(GROUPS_FILE) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                group, share = line.split()[:2]
                shares[group] = None if share == "-" else float(share)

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
                partition[row["group"]] = row
    for path, groups in ((sys.argv[1], flat), (sys.argv[2], partition)):
        unknown = sorted(set(groups) - set(shares))
        if unknown:
            sys.exit(f"rebudget: {path} has groups that are not port groups: {' '.join(unknown)}")

    print(f"{'group':9} {'flat':>8} {'partition':>9} {'top':>8} {'share':>6} {'move':>6} {'budget':>7} {'new':>6}")
    for group, share in shares.items():
        if share is None:
            continue
        if group not in flat or group not in partition:
            sys.exit(f"rebudget: no figure for {group}")
        budgets = [partition[group].get(f"{direction}_max_ps", "-") for direction in ("input", "output")]
        budgets = [float(value) for value in budgets if value != "-"]
        if len(budgets) != 1:
            sys.exit(f"rebudget: {group} has {len(budgets)} maximum port delays, not one")
        flat_slack = flat[group]
        own = float(partition[group]["setup_wns_ps"])
        target = share * flat_slack
        move = 5 * math.trunc((target - own) / 5)
        print(f"{group:9} {flat_slack:8.1f} {own:9.1f} {flat_slack - own:8.1f} {share:6.2f} {move:+6d} "
              f"{budgets[0]:7g} {budgets[0] - move:6g}")


if __name__ == "__main__":
    main()
