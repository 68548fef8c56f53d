#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

REGISTER = re.compile(r"(DFF|SDF|ASYNC|DHL|DLL)")
BUFFER = re.compile(r"(BUF|INV|HB)")
OUTPUTS = ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")
TITLE = "Registers on the free clock"
COLUMNS = ["Level", "Registers", "Count", "Reason"]


def fail(text):
    print(f"free_registers: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path} does not read: {error.strerror}")


def netlist_cells(path):
    text = read(path)
    if "module" not in text or "endmodule" not in text:
        fail(f"{path} holds no module")
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    statement = re.compile(r"\s*(\w+)\s+\\?(\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*\\?(\S+?)?\s*\)")
    cells, driver = {}, {}
    for part in body.split(";"):
        match = statement.match(part)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(connection.findall(match.group(3)))
        cells[match.group(2)] = (match.group(1), pins)
        for pin in OUTPUTS:
            if pins.get(pin):
                driver[pins[pin]] = match.group(2)
    return cells, driver


def clock_source(cells, driver, pins):
    # through buffers and inverters to a clock gate, or to a net that no cell drives (a port)
    net = pins.get("CLK")
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        cell, source_pins = cells[driver[net]]
        if cell.startswith("ICG"):
            return "gate", driver[net]
        if not BUFFER.match(cell):
            return "logic", driver[net]
        net = source_pins.get("A")
    return "free", net


def group_name(instance):
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]", "", name)


def registers(path):
    cells, driver = netlist_cells(path)
    found = []
    for name, (cell, pins) in cells.items():
        if not REGISTER.match(cell) or name.startswith("spare_"):
            continue
        if "CLK" not in pins:
            fail(f"{path}: register {name} has no CLK connection")
        kind, source = clock_source(cells, driver, pins)
        found.append((group_name(name), kind, source))
    if not found:
        fail(f"{path} holds no register")
    return found


def exceptions(spec, level):
    lines = read(spec).splitlines()
    start = next((number for number, line in enumerate(lines) if line.strip() == f".. list-table:: {TITLE}"), None)
    if start is None:
        fail(f"{spec} has no table '{TITLE}'")
    rows, row = [], None
    for line in lines[start + 1:]:
        stripped = line.strip()
        if not stripped or stripped.startswith(":"):
            continue
        if not line.startswith("   "):
            break
        if stripped.startswith("* - "):
            row = [stripped[4:]]
            rows.append(row)
        elif stripped.startswith("- ") and row is not None:
            row.append(stripped[2:])
        else:
            fail(f"{spec}: table '{TITLE}' has a line that does not read: {line!r}")
    if not rows or rows[0] != COLUMNS:
        fail(f"{spec}: table '{TITLE}' has the header {rows[0] if rows else None}, not {COLUMNS}")
    listed = []
    for row in rows[1:]:
        if len(row) != len(COLUMNS):
            fail(f"{spec}: table '{TITLE}' has a row of {len(row)} cells: {row}")
        if row[0] != level:
            continue
        patterns = re.findall(r"``([^`]+)``", row[1])
        if not patterns or not row[2].isdigit():
            fail(f"{spec}: table '{TITLE}' has a row that does not read: {row}")
        listed.append((patterns, int(row[2]), row[3]))
    if not listed:
        fail(f"{spec}: table '{TITLE}' lists nothing for {level}")
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--spec", required=True)
    arguments = parser.parse_args()

    found = registers(arguments.netlist)
    listed = exceptions(arguments.spec, arguments.level)
    kinds = Counter(kind for _, kind, _ in found)
    free = Counter(group for group, kind, _ in found if kind != "gate")
    print(f"{arguments.level}: {len(found)} registers, {kinds['gate']} behind clock gates, "
          f"{kinds['free'] + kinds['logic']} on the free clock ({kinds['logic']} behind logic)")

    errors = []
    matched = Counter()
    for group, count in sorted(free.items()):
        rows = [index for index, (patterns, _, _) in enumerate(listed)
                if any(fnmatch.fnmatchcase(group, pattern) for pattern in patterns)]
        if not rows:
            errors.append(f"{count} free registers of {group} are not listed")
        elif len(rows) > 1:
            errors.append(f"{group} matches {len(rows)} rows")
        else:
            matched[rows[0]] += count
    for index, (patterns, count, reason) in enumerate(listed):
        status = "ok" if matched[index] == count else "MISMATCH"
        print(f"  {matched[index]:5d} of {count:5d} {status:8s} {', '.join(patterns)} ({reason})")
        if matched[index] != count:
            errors.append(f"{', '.join(patterns)}: {matched[index]} free registers, {count} listed")
    for error in errors:
        print(f"free_registers: {error}", file=sys.stderr)
    if errors:
        fail(f"{len(errors)} differences between {arguments.netlist} and the listed exceptions")
    print(f"free_registers: PASS {arguments.level}, {sum(free.values())} free registers, all listed")


if __name__ == "__main__":
    main()
