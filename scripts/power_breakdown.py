#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from free_registers import clock_source, netlist_cells

GROUPS = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("pad_power_mw", "pad"),
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["macros", "clock gates", "clock tree", "other buffers", "registers", "logic", "fillers and taps"]
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
REGISTER = re.compile(r"(DFF|SDF|ASYNC|DHL|DLL)")
BUFFER = re.compile(r"(BUF|INV|HB)")
CLOCK_TREE = re.compile(r"(clkbuf|clkload|sram_clock|partition_clock|clock_delay)")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
STANDARD = re.compile(r"_ASAP7_75t_(\w+)$")


def fail(text):
    print(f"power_breakdown: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path} does not read: {error.strerror}")


def figures(folder):
    path = Path(folder) / "report.json"
    try:
        found = json.loads(read(path)).get("figures", {})
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    for key, _ in GROUPS:
        if not isinstance(found.get(key), (int, float)):
            fail(f"{path} gives no {key}")
    return found


def instances(folder):
    path = Path(folder) / "power" / "instances.tsv"
    lines = read(path).splitlines()
    header = lines[0].split("\t") if lines else []
    for column in header:
        if column not in COLUMNS:
            fail(f"{path} has an unknown column: {column}")
    if header != COLUMNS:
        fail(f"{path} has the columns {header}, not {COLUMNS}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            rows.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:])))
        except ValueError as error:
            fail(f"{path} line {number} does not read ({error}): {line[:80]!r}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def additions(paths):
    fixed = {}
    for path in paths:
        try:
            fixed.update(tomllib.loads(read(path)).get("power", {}).get("macro_mw", {}))
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} does not parse: {error}")
    return fixed


def kind(name, cell):
    if PHYSICAL.match(cell):
        return "fillers and taps"
    if not STANDARD.search(cell):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if BUFFER.match(cell):
        return "clock tree" if CLOCK_TREE.match(name) else "other buffers"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


def unit(name):
    return name.split(".")[0] if "." in name else "(level)"


def text(value):
    return f"{value:.3f}" if isinstance(value, float) else str(value)


def table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        for index, cell in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {cell}")
    print()


def free_registers(folder, netlist, rows):
    cells, driver = netlist_cells(netlist)

    # output toggle rates of the workload, in transitions per second
    rates = {}
    for line in read(Path(folder) / "activity" / "activity.tcl").splitlines():
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) \S+\}', line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))

    internal = {name: values[0] for name, _, *values in rows}
    summary = defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
    for name, (cell, pins) in cells.items():
        if not REGISTER.match(cell):
            continue
        if name not in internal:
            fail(f"{netlist} has {name}, which instances.tsv lacks")
        line = summary[unit(name)]
        line[0] += 1
        if clock_source(cells, driver, pins)[0] == "gate":
            continue
        output = next((f"{name}.{pin}" for pin in ("QN", "Q") if pin in pins), None)
        if output not in rates:
            fail(f"activity.tcl gives no rate for the output of {name}")
        line[1] += 1
        line[2] += internal[name]
        # under one change in 100 cycles of the 1 GHz clock
        if rates[output] < 1e7:
            line[3] += 1
            line[4] += internal[name]
    return summary


def block_power(blocks, option):
    # NAME=REPORT entries: each hardened block at the power of its own run
    found = {}
    for block in blocks:
        name, _, folder = block.partition("=")
        if not folder:
            fail(f"{option} {block} is not NAME=REPORT")
        found[name] = figures(folder)["power_mw"]
    return found


def by_unit(rows):
    units = defaultdict(lambda: defaultdict(float))
    for name, cell, _, _, _, total in rows:
        units[unit(name)][kind(name, cell)] += total
    return units


def compare_units(label, before, after):
    names = sorted(set(before) | set(after), key=lambda name: -sum(before.get(name, {}).values()))
    lines = []
    sums = [0.0, 0.0]
    for name in names:
        values = [sum(before.get(name, {}).values()), sum(after.get(name, {}).values())]
        sums = [total + value for total, value in zip(sums, values)]
        lines.append([name, f"{values[0]:.3f}", f"{values[1]:.3f}", f"{values[1] - values[0]:+.3f}"])
    lines.append(["all", f"{sums[0]:.3f}", f"{sums[1]:.3f}", f"{sums[1] - sums[0]:+.3f}"])
    table(f"Power by unit, before and {label}", ["Unit (mW)", "before", label, "change"], lines)


def clock_network(netlist, rows):
    # clock gates, the tree's buffers and the registers by the source of their clock, with the power of each
    cells, driver = netlist_cells(netlist)
    power = {name: total for name, _, _, _, _, total in rows}
    counts = defaultdict(lambda: [0, 0.0])
    for name, (cell, pins) in cells.items():
        if name not in power:
            fail(f"{netlist} has {name}, which instances.tsv lacks")
        if cell.startswith("ICG"):
            part = "clock gates"
        elif BUFFER.match(cell) and CLOCK_TREE.match(name):
            part = "clock tree buffers"
        elif REGISTER.match(cell):
            source = clock_source(cells, driver, pins)[0]
            part = "registers behind gates" if source == "gate" else "registers on the free clock"
        else:
            continue
        counts[part][0] += 1
        counts[part][1] += power[name]
    return counts


def compare_clocks(label, before, after):
    parts = ["clock gates", "clock tree buffers", "registers on the free clock", "registers behind gates"]
    table(f"Clock network, before and {label}",
          ["Part", "count before", f"count {label}", "power before (mW)", f"power {label} (mW)"],
          [[part, text(before[part][0]), text(after[part][0]), f"{before[part][1]:.3f}", f"{after[part][1]:.3f}"]
           for part in parts])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limits")
    parser.add_argument("--config")
    parser.add_argument("--before")
    parser.add_argument("--label")
    parser.add_argument("--netlist")
    parser.add_argument("--before-block", action="append", default=[],
                        help="NAME=REPORT: a hardened block of the --before report, counted at the power of its own run")
    parser.add_argument("--before-netlist",
                        help="the netlist of the --before report, for the clock network and free registers before")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=REPORT: a hardened block counted at the power of its own run")
    arguments = parser.parse_args()
    if bool(arguments.limits) != bool(arguments.config):
        fail("--limits and --config go together")
    if arguments.before_netlist and not (arguments.before and arguments.netlist):
        fail("--before-netlist needs --before and --netlist")

    after = figures(arguments.report)
    rows = instances(arguments.report)
    label = arguments.label or Path(arguments.report).name

    # level groups
    before_rows = instances(arguments.before) if arguments.before else []
    if arguments.before:
        before = dict(figures(arguments.before))
        # a run that left the blocks out counts them as sign-off does, in the total and the macro group
        counts_before = defaultdict(int)
        for _, cell, *_ in before_rows:
            counts_before[cell] += 1
        for name, power in block_power(arguments.before_block, "--before-block").items():
            if not counts_before[name]:
                fail(f"the --before report has no instance of {name}")
            before["power_mw"] += counts_before[name] * power
            before["macro_power_mw"] += counts_before[name] * power
        table(f"Power groups of {label}", ["Group (mW)", "before", label],
              [[name, f"{before[key]:.3f}", f"{after[key]:.3f}"] for key, name in GROUPS])
    else:
        table(f"Power groups of {label}", ["Group (mW)", label],
              [[name, f"{after[key]:.3f}"] for key, name in GROUPS])

    # instances against the level's total
    counts = defaultdict(int)
    for _, cell, *_ in rows:
        counts[cell] += 1
    summed = sum(row[5] for row in rows)
    lines = [["instances.tsv", f"{summed:.3f}"]]
    fixed = additions([arguments.limits, arguments.config]) if arguments.limits else {}
    fixed.update(block_power(arguments.block, "--block"))
    for cell in sorted(fixed):
        if counts[cell]:
            lines.append([f"{counts[cell]} x {fixed[cell]:.4g} ({cell})", f"{counts[cell] * fixed[cell]:.3f}"])
            summed += counts[cell] * fixed[cell]
    difference = round(after["power_mw"] - summed, 6) + 0.0
    # a table cut at a line end reads cleanly, so only the sum can tell
    if arguments.limits and abs(difference) > 0.001:
        fail(f"the instances and the fixed figures come to {summed:.3f} mW, not {after['power_mw']:.3f}")
    lines += [["sum", f"{summed:.3f}"], ["power_mw", f"{after['power_mw']:.3f}"],
              ["difference", f"{difference:+.6f}"]]
    table(f"Instances and fixed figures of {label}", ["Part", "mW"], lines)

    # units by kind of cell
    units = by_unit(rows)
    order = sorted(units, key=lambda name: -sum(units[name].values()))
    totals = [sum(units[name].get(column, 0.0) for name in order) for column in KINDS]
    # a unit without cells of a kind shows none rather than a zero
    table(f"Power of {label} by unit and kind of cell", ["Unit (mW)"] + KINDS + ["total"],
          [[name] + [f"{units[name][column]:.3f}" if column in units[name] else "none" for column in KINDS]
           + [f"{sum(units[name].values()):.3f}"] for name in order]
          + [["all"] + [f"{value:.3f}" for value in totals] + [f"{sum(totals):.3f}"]])

    # macros
    macros = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for _, cell, internal, _, leakage, total in rows:
        if not STANDARD.search(cell) and not PHYSICAL.match(cell):
            for index, value in enumerate((1, internal, leakage, total)):
                macros[cell][index] += value
    header = ["Macro", "count", "internal (mW)", "leakage (mW)", "total (mW)"]
    lines = [[f"``{cell}``"] + [text(value) for value in values] for cell, values in sorted(macros.items())]
    if arguments.limits:
        header.append("added by sign-off (mW)")
        for line, cell in zip(lines, sorted(macros)):
            line.append(f"{macros[cell][0] * fixed[cell]:.3f}" if cell in fixed else "none")
    table(f"Macros of {label}", header, lines)

    # leakage by threshold voltage
    flavors = defaultdict(lambda: [0, 0.0])
    for _, cell, _, _, leakage, _ in rows:
        if PHYSICAL.match(cell):
            continue
        match = STANDARD.search(cell)
        flavor = FLAVORS.get(match.group(1), match.group(1)) if match else "macros"
        flavors[flavor][0] += 1
        flavors[flavor][1] += leakage
    table(f"Leakage of {label} by threshold voltage", ["Cells", "count", "leakage (mW)"],
          [[flavor] + [text(value) for value in values] for flavor, values in sorted(flavors.items())])

    if arguments.before:
        compare_units(label, by_unit(before_rows), units)

    if arguments.before_netlist:
        compare_clocks(label, clock_network(arguments.before_netlist, before_rows),
                       clock_network(arguments.netlist, rows))
        before_summary = free_registers(arguments.before, arguments.before_netlist, before_rows)
        after_summary = free_registers(arguments.report, arguments.netlist, rows)
        names = sorted(set(before_summary) | set(after_summary),
                       key=lambda name: -before_summary.get(name, [0, 0, 0.0])[2])
        lines = []
        sums = [0, 0, 0, 0, 0.0, 0.0]
        for name in names:
            old_line = before_summary.get(name, [0, 0, 0.0, 0, 0.0])
            new_line = after_summary.get(name, [0, 0, 0.0, 0, 0.0])
            values = [old_line[0], new_line[0], old_line[1], new_line[1], old_line[2], new_line[2]]
            sums = [total + value for total, value in zip(sums, values)]
            lines.append([name] + [text(value) for value in values])
        table(f"Registers on the free clock, before and {label}",
              ["Unit", "registers before", "registers after", "free before", "free after",
               "their internal before (mW)", "their internal after (mW)"],
              lines + [["all"] + [text(value) for value in sums]])

    if arguments.netlist and not arguments.before_netlist:
        summary = free_registers(arguments.report, arguments.netlist, rows)
        order = sorted(summary, key=lambda name: -summary[name][2])
        totals = [sum(summary[name][index] for name in order) for index in range(5)]
        header = ["Unit", "registers", "on the free clock", "their internal (mW)", "output changes < 1e7/s",
                  "their internal (mW)"]
        table(f"Registers of {label} on the free clock", header,
              [[name] + [text(value) for value in summary[name]] for name in order]
              + [["all"] + [text(value) for value in totals]])


if __name__ == "__main__":
    main()
