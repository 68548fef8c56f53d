#!/usr/bin/env python3
"""Hold the static IR drop of each level, from its sign-off report, to its share of the chip's budget.

usage: ir_split.py [--partition REPORT.json] [--top REPORT.json]
"""
import argparse
import json
import sys
from pathlib import Path

PARTITION_LIMIT = 1.0
TOP_LIMIT = 2.0
TOTAL_LIMIT = 3.0


def fail(text):
    print(f"ir_split: FAIL {text}")
    sys.exit(1)


def drop(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{path} holds no finished ir check")
    # the check's own figures carry each value with its recording state, the report's carry the bare number
    figures = {**report.get("figures", {}), **check.get("figures", {})}
    value = figures.get("ir_drop_pct")
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        fail(f"{path} gives no ir_drop_pct")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="build/signoff/fec_quad/report.json")
    parser.add_argument("--top", default="build/signoff/gunnel_fec/report.json")
    arguments = parser.parse_args()

    levels = [
        ("fec_quad", arguments.partition, drop(arguments.partition), PARTITION_LIMIT),
        ("gunnel_fec", arguments.top, drop(arguments.top), TOP_LIMIT),
    ]
    total = sum(level[2] for level in levels)
    levels.append(("sum", "", total, TOTAL_LIMIT))

    print(f"{'level':12} {'drop':>7} {'limit':>7}  report")
    over = []
    for name, path, value, limit in levels:
        print(f"{name:12} {value:6.2f}% {limit:6.2f}%  {path}")
        if value > limit:
            over.append(f"{name} {value:.2f}% > {limit:g}%")
    if over:
        fail(", ".join(over))
    print(f"ir_split: PASS {total:.2f}% of {TOTAL_LIMIT:g}%")


if __name__ == "__main__":
    main()
