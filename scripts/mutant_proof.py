#!/usr/bin/env python3
"""Prove a mutated unit equal to the original at its outputs, under any inputs from a start of zeros.

usage: mutant_proof.py --top NAME --patch MUTANT.patch --work DIR [--clocks N] [--seconds S] FILES...
exit status: 0 proved equal, 1 the two differ, 2 no answer
"""
import argparse
import os
import re
import shutil
import subprocess
import sys


def fail(text):
    print("mutant_proof: %s" % text)
    sys.exit(2)


def patched_file(patch):
    with open(patch) as handle:
        for line in handle:
            if line.startswith("+++ "):
                return line.split()[1].split("/", 1)[1]
    fail("%s names no file" % patch)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--patch", required=True, help="the mutant, for patch -p1 from the project root")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clocks", type=int, default=1, help="more than one: each clock is a free input")
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # mutated copy of the one file the patch changes
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    target = patched_file(args.patch)
    if target not in args.files:
        fail("%s changes %s, which is not among the files" % (args.patch, target))
    mutant = os.path.join(args.work, "mutant", target)
    os.makedirs(os.path.dirname(mutant))
    shutil.copy(target, mutant)
    if subprocess.run(["patch", "-s", "-p1", "-d", os.path.join(args.work, "mutant"), "-i",
                       os.path.abspath(args.patch)]).returncode != 0:
        fail("%s does not apply" % args.patch)
    mutant_files = [mutant if name == target else name for name in args.files]

    # miter of the two, registers starting at zero, inputs free in every cycle
    aiger = os.path.join(args.work, "miter.aig")
    clocking = "clk2fflogic" if args.clocks > 1 else "async2sync"
    script = "\n".join([
        "read_slang --top %s %s" % (args.top, " ".join(args.files)),
        "rename %s original" % args.top,
        "design -stash original",
        "read_slang --top %s %s" % (args.top, " ".join(mutant_files)),
        "rename %s mutant" % args.top,
        "design -copy-from original -as original original",
        "setattr -mod -unset top",
        "proc",
        "memory",
        "opt_clean",
        "miter -equiv -flatten original mutant miter",
        "hierarchy -top miter",
        "flatten",
        clocking,
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "setundef -zero -undriven -init",
        "write_aiger -zinit %s" % aiger,
    ])
    with open(os.path.join(args.work, "miter.ys"), "w") as handle:
        handle.write(script + "\n")
    with open(os.path.join(args.work, "yosys.log"), "w") as log:
        if subprocess.run(["yosys", "-q", "-s", os.path.join(args.work, "miter.ys")], stdout=log,
                          stderr=subprocess.STDOUT).returncode != 0:
            fail("%s: the miter could not be built, see %s" % (args.top, log.name))

    # the miter's output rises in the first cycle in which the two designs part
    command = "read_aiger %s; print_stats; pdr -T %d" % (aiger, args.seconds)
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    with open(os.path.join(args.work, "pdr.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    text = result.stdout
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)", text)
    size = "%s inputs, %s registers" % (stats.group(1), stats.group(3)) if stats else "size unknown"
    seconds = re.findall(r"Time =\s*([0-9.]+) sec", text)
    took = "%s s" % seconds[-1] if seconds else "time unknown"
    if "Property proved" in text:
        print("mutant_proof: %s: PROVED equal, %s, %s" % (args.top, size, took))
        return 0
    frame = re.search(r"was asserted in frame (\d+)", text)
    if frame:
        print("mutant_proof: %s: DIFFERS after %s cycles, %s, %s" % (args.top, frame.group(1), size, took))
        return 1
    print("mutant_proof: %s: NO ANSWER, %s, %s" % (args.top, size, took))
    return 2


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        fail(str(error))
