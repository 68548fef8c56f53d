#!/usr/bin/env python3
"""Slack of every partition port group before and after the rebudget, per place, mode and corner.

usage: slack_table.py BEFORE_FLAT.csv AFTER_FLAT.csv OUT.csv

The inputs are flat_timing.csv of two flat runs; the output has one row for each group and place and
one column for each mode, corner and check, before and after.
"""
import csv
import sys

CHECKS = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold"),
          ("func", "FF", "setup"), ("func", "SS", "hold"), ("shift", "FF", "setup"), ("shift", "SS", "hold")]
GROUPS_FILE = "constraints/fec_quad_port_groups.txt"
PLACES = ["u_quad0", "u_quad1", "u_quad2", "u_quad3"]


def read(path, groups):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["scope"] == "all":
                continue
            if row["group"] not in groups:
                sys.exit(f"slack_table: {row['group']} in {path} is not a port group")
            key = (row["mode"], row["corner"], row["scope"], row["group"])
            table[key] = {"setup": row["setup_wns_ps"], "hold": row["hold_wns_ps"]}
    return table


def main():
    with open(GROUPS_FILE) as handle:
        groups = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    before = read(sys.argv[1], groups)
    after = read(sys.argv[2], groups)
    header = ["group", "place"]
    for mode, corner, check in CHECKS:
        header += [f"{check} {mode} {corner} before", f"{check} {mode} {corner} after"]
    rows = []
    for group in groups:
        for place in PLACES:
            row = [group, place]
            for mode, corner, check in CHECKS:
                for table in (before, after):
                    entry = table.get((mode, corner, place, group))
                    if entry is None:
                        sys.exit(f"slack_table: no row for {mode} {corner} {place} {group}")
                    row.append(entry[check] or "-")
            if all(value == "-" for value in row[2:]):
                continue
            rows.append(row)
    with open(sys.argv[3], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


if __name__ == "__main__":
    main()
