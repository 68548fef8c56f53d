#!/usr/bin/env python3
"""Trace the scan chains of a netlist and shift a pattern through all of them in Verilator.

usage: scan_shift.py --top NAME --clocks clk[,hclk] --work DIR --liberty LIB... [--models SV...] -- NETLIST.v...
"""
import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests/checks/scan_shift_tb.sv"
GATE_MODEL = ROOT / "tests/checks/icg_model.sv"
TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBdhHoO][\da-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")
SCAN_FLOP = re.compile(r"SDF")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
EXTRA_BITS = 256


class ChainError(Exception):
    pass


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


class Module:
    def __init__(self, name, port_names):
        self.name = name
        self.port_names = port_names
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.alias = {}
        self.loads = defaultdict(list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def root(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit


# netlist reading
def expand(tokens, module):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
        elif "'" in token:
            width, value = token.split("'")
            value = int(value[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()])
            width = int(width or 32)
            bits += [f"const{(value >> i) & 1}" for i in reversed(range(width))]
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            select = "".join(tokens[position + 2:close])
            if ":" in select:
                msb, lsb = (int(part) for part in select.split(":"))
                step = -1 if msb >= lsb else 1
                bits += [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            else:
                bits.append(f"{token}[{select}]")
            position = close + 1
        else:
            bits += module.bits(token)
            position += 1
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1), TOKEN.findall(match.group(2))[::2])
            statements = [TOKEN.findall(part) for part in match.group(3).split(";")]
            for tokens in statements:
                if tokens and tokens[0] in ("input", "output", "inout", "wire"):
                    names = [token for token in tokens[1:] if token not in ",["]
                    if "]" in tokens:
                        close = tokens.index("]")
                        msb, lsb = int(tokens[2]), int(tokens[4])
                        names = [token for token in tokens[close + 1:] if token != ","]
                    for name in names:
                        if "]" in tokens:
                            module.ranges[name] = (msb, lsb)
                        if tokens[0] != "wire":
                            module.directions[name] = tokens[0]
            for tokens in statements:
                if not tokens or tokens[0] in ("input", "output", "inout", "wire"):
                    continue
                if tokens[0] == "assign":
                    equal = tokens.index("=")
                    for left, right in zip(expand(tokens[1:equal], module), expand(tokens[equal + 1:], module)):
                        module.alias[left] = right
                    continue
                pins = {}
                position = 3
                while position < len(tokens) and tokens[position] == ".":
                    depth, close = 0, position + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                        if depth == 0:
                            break
                        close += 1
                    pins[tokens[position + 1]] = expand(tokens[position + 3:close], module)
                    position = close + 2
                module.instances.append((tokens[0], tokens[1], pins))
            modules[module.name] = module
    for module in modules.values():
        module.by_name = {instance[1]: instance for instance in module.instances}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    module.loads[module.root(bit)].append((cell, name, pin, index))
    return modules


# chain tracing through buffers, inverters and the ports of modules in the netlist
def reach(modules, module, bit):
    ends = []
    pending = [(bit, 0)]
    seen = set()
    outputs = {module.root(port): port for port in module.bits("scan_out") if module.directions.get("scan_out")}
    while pending:
        bit, inverted = pending.pop()
        bit = module.root(bit)
        if bit in seen:
            continue
        seen.add(bit)
        if bit in outputs:
            ends.append(("port", outputs[bit], inverted))
        for cell, name, pin, index in module.loads[bit]:
            pins = module.by_name[name][2]
            if cell in modules:
                inner = modules[cell]
                if pin == "scan_in" and inner.directions.get(pin) == "input":
                    ends.append(("block", (name, inner.bits(pin)[index]), inverted))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                ends.append(("flop", name, inverted))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                pending.append((pins["Y"][0], inverted ^ bool(INVERTER.match(cell))))
    return ends


def walk(modules, module, bit, path, visited, flops):
    inverted = 0
    while True:
        ends = reach(modules, module, bit)
        if len(ends) != 1:
            state = "ends" if not ends else f"forks to {len(ends)} places"
            last = f", the last {flops[-1]}" if flops else ""
            raise ChainError(f"the chain {state} at net {path}{module.root(bit)} after {len(flops)} flop(s){last}")
        kind, where, through = ends[0]
        inverted ^= through
        if kind == "port":
            return inverted, where
        if kind == "flop":
            if path + where in visited:
                raise ChainError(f"the chain reaches {path}{where} a second time")
            visited.add(path + where)
            flops.append(path + where)
            pins = module.by_name[where][2]
            output = "QN" if "QN" in pins else "Q"
            inverted ^= output == "QN"
            bit = pins[output][0]
            continue
        name, port = where
        if (path + name, port) in visited:
            raise ChainError(f"the chain enters {path}{name} at {port} a second time")
        visited.add((path + name, port))
        cell, _, pins = module.by_name[name]
        inner = modules[cell]
        inner_inverted, exit_port = walk(modules, inner, port, f"{path}{name}/", visited, flops)
        inverted ^= inner_inverted
        exit_name = exit_port.split("[")[0]
        bit = pins[exit_name][inner.bits(exit_name).index(exit_port)]


def scan_flops(modules, module):
    count = 0
    for cell, _, _ in module.instances:
        if cell in modules:
            count += scan_flops(modules, modules[cell])
        elif SCAN_FLOP.match(cell):
            count += 1
    return count


# clock of every scan flop, through the clock tree, clock gates and module ports
def clock_domains(modules, top, clocks):
    domains = defaultdict(set)
    for clock in clocks:
        pending = [(top, "", clock, 0)]
        seen = set()
        while pending:
            module, path, bit, inverted = pending.pop()
            bit = module.root(bit)
            if (path, bit) in seen:
                continue
            seen.add((path, bit))
            for cell, name, pin, index in module.loads[bit]:
                pins = module.by_name[name][2]
                if cell in modules:
                    inner = modules[cell]
                    pending.append((inner, f"{path}{name}/", inner.bits(pin)[index], inverted))
                elif SCAN_FLOP.match(cell) and pin == "CLK":
                    domains[path + name].add((clock, inverted))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    pending.append((module, path, pins["Y"][0], inverted ^ bool(INVERTER.match(cell))))
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    pending.append((module, path, pins["GCLK"][0], inverted))
    return domains


def chain_clock(flops, domains):
    counts = defaultdict(int)
    for flop in flops:
        found = domains.get(flop, set())
        if not found:
            raise ChainError(f"no clock reaches {flop} through buffers and clock gates")
        if len(found) > 1:
            raise ChainError(f"{flop} is clocked from {' and '.join(sorted(clock for clock, _ in found))}")
        clock, inverted = next(iter(found))
        if inverted:
            raise ChainError(f"{flop} takes the falling edge of {clock}")
        counts[clock] += 1
    if len(counts) != 1:
        mix = " and ".join(f"{clock} ({count} flop(s))" for clock, count in sorted(counts.items()))
        raise ChainError(f"the chain mixes clocks {mix}")
    return next(iter(counts))


def trace(modules, top, clocks):
    domains = clock_domains(modules, top, clocks)
    scan_in = top.bits("scan_in")
    scan_out = top.bits("scan_out")
    if len(scan_out) != len(scan_in):
        fail(f"{len(scan_in)} scan inputs against {len(scan_out)} scan outputs")
    chains = []
    problems = []
    visited = set()
    chained = 0
    for index, bit in enumerate(reversed(scan_in)):
        try:
            flops = []
            inverted, end = walk(modules, top, bit, "", visited, flops)
            if end != bit.replace("scan_in", "scan_out", 1):
                raise ChainError(f"the chain ends at {end}")
            if not flops:
                raise ChainError("the chain holds no flop")
            clock = chain_clock(flops, domains)
        except ChainError as error:
            problems.append(f"chain {index}: {error}")
            continue
        chained += len(flops)
        chains.append((index, len(flops), inverted, clocks.index(clock)))
        blocks = defaultdict(int)
        for flop in flops:
            if "/" in flop:
                blocks[flop.rsplit("/", 1)[0]] += 1
        inside = "".join(f", {count} in {block}" for block, count in sorted(blocks.items()))
        print(f"chain {index}: {len(flops)} flops on {clock}{inside}, {'inverting' if inverted else 'not inverting'}")
    for problem in problems:
        print(f"scan_shift: FAIL {problem}")
    if problems:
        sys.exit(1)
    total = scan_flops(modules, top)
    print(f"scan flops on chains: {chained} of {total}")
    if chained != total:
        fail(f"{total - chained} scan flops are on no chain")
    return chains


# simulation
def cell_models(work, libraries, used, modules, models):
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    with open(work / "cells.log", "w") as log:
        command = ["yosys", "-q", "-p", f"{script} write_verilog -noattr {work}/cells.v"]
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"no cell models from the Liberty views, see {work}/cells.log")
    known = set(re.findall(r"^module\s+(\w+)", (work / "cells.v").read_text(), re.M))
    for path in models:
        known |= set(re.findall(r"^module\s+(\w+)", Path(path).read_text(), re.M))
    gates = []
    for cell in sorted(used - known - set(modules)):
        if not cell.startswith("ICG"):
            fail(f"no simulation model for cell {cell}")
        gates.append(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                     f"  icg_model u_model (.GCLK, .ENA, .SE, .CLK);\nendmodule\n")
    (work / "gates.v").write_text("".join(gates))


def wrapper(top, clocks, width):
    connections = []
    for name in top.port_names:
        if name in clocks:
            connections.append(f".{name}(clocks[{clocks.index(name)}])")
        elif name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif top.directions[name] == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    return (f"module scan_dut (input logic [{len(clocks) - 1}:0] clocks, input logic scan_en,\n"
            f"  input logic [{width - 1}:0] scan_in, output logic [{width - 1}:0] scan_out);\n"
            f"  {top.name} u_top ({', '.join(connections)});\nendmodule\n")


def simulate(arguments, top, chains):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    modules = arguments.modules
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    cell_models(work, arguments.liberty, used, modules, arguments.models)
    clocks = arguments.clocks.split(",")
    (work / "scan_dut.sv").write_text(wrapper(top, clocks, len(chains)))
    (work / "chains.hex").write_text("".join(f"{length:08x}\n{inverted:08x}\n{clock:08x}\n"
                                             for _, length, inverted, clock in chains))
    longest = max(length for _, length, _, _ in chains)
    build = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-UNOPTFLAT", "--x-assign", "unique", "--x-initial", "unique",
             "--top-module", "scan_shift_tb", f"-GCHAINS={len(chains)}", f"-GCLOCKS={len(clocks)}",
             f"-GCYCLES={longest + EXTRA_BITS}",
             "--Mdir", str(work / "obj"), "-o", "scan_shift", str(HARNESS), str(GATE_MODEL),
             str(work / "cells.v"), str(work / "gates.v"), str(work / "scan_dut.sv"),
             *arguments.models, *arguments.netlists]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the simulation does not build, see {work}/build.log")
    run = subprocess.run([str(work / "obj/scan_shift"), f"+chains={work}/chains.hex", "+verilator+rand+reset+2",
                          "+verilator+seed+7"], capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    print(run.stdout, end="")
    summary = re.search(r"^scan_shift: (\d+) bits compared, (\d+) mismatches$", run.stdout, re.M)
    if not summary or run.returncode:
        fail(f"the simulation did not finish, see {work}/run.log")
    if int(summary.group(1)) == 0 or int(summary.group(2)):
        fail(f"{summary.group(2)} of {summary.group(1)} bits arrived wrong")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.netlists + arguments.models + arguments.liberty:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    arguments.modules = read_netlists(arguments.netlists)
    if arguments.top not in arguments.modules:
        fail(f"no module {arguments.top} in the netlists")
    top = arguments.modules[arguments.top]
    clocks = arguments.clocks.split(",")
    for port in ("scan_en", "scan_in", "scan_out", *clocks):
        if port not in top.directions:
            fail(f"{arguments.top} has no port {port}")
    chains = trace(arguments.modules, top, clocks)
    simulate(arguments, top, chains)
    print(f"scan_shift: PASS {len(chains)} chains of {arguments.top}")


if __name__ == "__main__":
    main()
