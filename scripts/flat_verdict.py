#!/usr/bin/env python3
"""Verdict of the flat runs, from the tables that scripts/flat_timing.tcl writes."""
import argparse
import re
import sys

HEADER = "mode,corner,scope,group,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps"
FIELDS = HEADER.split(",")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")

# the timer gives about 1e30 for a check with no constrained path
LARGEST_PS = 1e6


def figure(text):
    if not NUMBER.match(text) or abs(float(text)) >= LARGEST_PS:
        return None
    return float(text)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def shown(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="runs as mode_corner, separated by spaces")
    parser.add_argument("--groups", required=True, help="port group list of the partition")
    parser.add_argument("--places", required=True, help="partition instances, separated by spaces")
    parser.add_argument("--no-path", default="", help="place/group pairs that no path goes through")
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    runs = [tuple(run.split("_")) for run in args.runs.split()]
    with open(args.groups) as handle:
        groups = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    places = args.places.split()
    no_path = {pair.replace("/", " ") for pair in args.no_path.split()}
    faults = []

    def fail(message):
        faults.append(message)
        print(f"flat_timing: FAIL {message}")

    # rows by run and scope
    rows = {}
    for path in args.tables:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
            continue
        if not lines:
            fail(f"{path}: empty")
        for number, line in enumerate(lines, 1):
            if line == HEADER:
                continue
            values = line.split(",")
            if len(values) != len(FIELDS):
                fail(f"{path} line {number}: unparsed: {line}")
                continue
            row = dict(zip(FIELDS, values))
            run = (row["mode"], row["corner"])
            scope = "design" if (row["scope"], row["group"]) == ("all", "design") else f"{row['scope']} {row['group']}"
            if run not in runs:
                fail(f"{path} line {number}: run {'_'.join(run)} is not one of {args.runs}")
            elif scope != "design" and (row["scope"] not in places or row["group"] not in groups):
                fail(f"{path} line {number}: {scope} is no place and port group")
            elif (run, scope) in rows:
                fail(f"{' '.join(run)} {scope}: a second row in {path} line {number}")
            else:
                rows[(run, scope)] = row

    # every figure of every run; the tables give a total for the whole design only
    scopes = ["design"] + [f"{place} {group}" for place in places for group in groups]
    worst = {}
    for run in runs:
        name = " ".join(run)
        if not any(key[0] == run for key in rows):
            fail(f"{name}: no run")
            continue
        for scope in scopes:
            row = rows.get((run, scope))
            if row is None:
                fail(f"{name} {scope}: no row")
                continue
            columns = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
            if scope != "design":
                columns = columns[::2]
            values = {}
            for column in columns:
                values[column] = figure(row[column])
                if values[column] is None and not (scope in no_path and row[column] == ""):
                    text = f"'{row[column]}'" if row[column] else "empty"
                    fail(f"{name} {scope} {column[:-3].replace('_', ' ')}: no figure ({text})")
            # a slack written as -0.0 is short by less than the table's last digit, and fails as well
            for check in ("setup", "hold"):
                slack = values[f"{check}_wns_ps"]
                if slack is not None and row[f"{check}_wns_ps"].startswith("-"):
                    total = values.get(f"{check}_tns_ps")
                    fail(f"{name} {scope} {check} wns {slack:.1f} ps" + ("" if total is None else f", tns {total:.1f} ps"))
                if scope == "design" and slack is not None and (check not in worst or slack < worst[check][0]):
                    worst[check] = (slack, name)
            if scope == "design":
                print(f"flat_timing: {name} setup wns {shown(values['setup_wns_ps'])} tns {shown(values['setup_tns_ps'])}, "
                      f"hold wns {shown(values['hold_wns_ps'])} tns {shown(values['hold_tns_ps'])} ps")

    if faults:
        print(f"flat_timing: FAIL {count(len(faults), 'fault')} in {count(len(runs), 'run')}")
        return 1
    print(f"flat_timing: PASS {count(len(runs), 'run')}, {count(len(rows), 'row')}, worst setup {worst['setup'][0]:+.1f} ps "
          f"({worst['setup'][1]}), worst hold {worst['hold'][0]:+.1f} ps ({worst['hold'][1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
