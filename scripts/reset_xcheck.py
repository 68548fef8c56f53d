#!/usr/bin/env python3
"""File list for the four-state reset check of a design, and the verdict from its log.

usage: reset_xcheck.py files DESIGN.json HARNESS.sv [--designs FOLDER] [--replace RTL=COPY]... > FILES.f
       reset_xcheck.py judge LOG STATUS
"""
import argparse
import json
import os
import re
import sys
from pathlib import Path

CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def fail(text):
    print(f"reset_xcheck: FAIL {text}")
    sys.exit(1)


def design_files(path, seen, folder=None):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    design = json.loads(Path(path).read_text())
    files = list(design["files"])
    for macro in design.get("macros", []):
        if macro in seen:
            continue
        seen.add(macro)
        inner = Path(folder or Path(path).parent) / f"{macro}.json"
        files += design_files(inner, seen, folder) if inner.is_file() else [f"rtl/macros/{macro}.sv"]
    return files


def files(arguments):
    replace = dict(pair.split("=", 1) for pair in arguments.replace)
    listed = []
    for name in design_files(arguments.design, set(), arguments.designs):
        name = replace.pop(name, name)
        if name not in listed:
            listed.append(name)
    if replace:
        fail(f"{', '.join(replace)} not in the design")
    listed.append(arguments.harness)
    for name in listed:
        if not Path(name).is_file():
            fail(f"{name} is missing")
    print(f"-v {os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/{CELL_MODEL}")
    print("\n".join(listed))


def judge(arguments):
    log = Path(arguments.log)
    text = log.read_text() if log.is_file() else ""
    summary = re.search(r"^reset_xcheck: (\w+), (\d+) cycles checked, (\d+) unknown$", text, re.M)
    if not summary:
        fail(f"the simulation did not finish, see {log}")
    print(summary.group(0))
    if int(summary.group(3)):
        fail(f"{summary.group(1)}: a control output was unknown in {summary.group(3)} checks, see {log}")
    if arguments.status:
        fail(f"{summary.group(1)}: the simulation ended with status {arguments.status}, see {log}")
    if not int(summary.group(2)):
        fail(f"{summary.group(1)}: no cycle was checked")
    print(f"reset_xcheck: PASS {summary.group(1)}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    listing = steps.add_parser("files")
    listing.add_argument("design")
    listing.add_argument("harness")
    listing.add_argument("--replace", action="append", default=[])
    listing.add_argument("--designs", help="folder of the blocks' own descriptions; default the design's")
    verdict = steps.add_parser("judge")
    verdict.add_argument("log")
    verdict.add_argument("status", type=int)
    arguments = parser.parse_args()
    files(arguments) if arguments.step == "files" else judge(arguments)


if __name__ == "__main__":
    main()
