#!/usr/bin/env python3
"""Write plain hand-off SDC from the constraints that a timing session read, and hold its slacks to the project's.

usage: handoff_sdc.py write --raw WRITTEN.sdc --facts FACTS.txt --source MODE.sdc -o HANDOFF.sdc
       handoff_sdc.py compare --project PROJECT.csv --handoff HANDOFF.csv --label NAME [--tolerance PS]
"""
import argparse
import csv
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
              "set_clock_groups", "set_case_analysis")
DELAYS = ("set_input_delay", "set_output_delay")
DERATES = ("set_timing_derate",)
ENVIRONMENT = ("set_driving_cell", "set_load")
CLOCKS = ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
          "set_clock_latency", "set_clock_transition")
TAKES_ARGUMENT = {"-clock", "-reference_pin", "-from", "-to", "-through", "-lib_cell", "-pin", "-name", "-period",
                  "-waveform", "-library", "-input_transition_rise", "-input_transition_fall", "-pin_load", "-wire_load",
                  "-source", "-divide_by", "-multiply_by", "-group"}
FLAGS = ("-setup", "-hold", "-rise", "-fall", "-ignore_clock_latency", "-start", "-end")


class Failure(Exception):
    pass


def commands(text):
    """Tcl commands of a file, continuation lines joined, with the line each starts on."""
    found = []
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        found.append((start, (pending + line).strip()))
        pending = ""
    return found


def words(command):
    """Top-level words of a command; bracketed and braced words stay whole."""
    result, word, depth = [], "", 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                result.append(word)
            word = ""
        else:
            word += char
    if word:
        result.append(word)
    return result


def objects(word):
    """(kind, name) pairs of an object word such as [get_ports {a b}] or [list [get_pins {x}] ...]."""
    found = []
    for kind, names in re.findall(r"get_(ports|pins|clocks|cells|nets|lib_cells)\s+(\{[^}]*\}|[^\s\]]+)", word):
        for name in names.strip("{}").split():
            found.append((kind, name))
    if not found and not word.startswith("["):
        found.append(("clocks", word.strip("{}")))
    return found


def number(text):
    value = float(text)
    return f"{value:.4f}".rstrip("0").rstrip(".")


def parse(command):
    """Command name, value, options (in order, with their arguments) and target objects."""
    parts = words(command)
    name, rest = parts[0], parts[1:]
    options, values, target = [], [], []
    index = 0
    while index < len(rest):
        word = rest[index]
        if word.startswith("-") and not re.match(r"^-[0-9.]", word):
            if word in TAKES_ARGUMENT and index + 1 < len(rest):
                options.append((word, rest[index + 1]))
                index += 2
                continue
            options.append((word, None))
        elif word.startswith("["):
            target.append(word)
        else:
            values.append(word)
        index += 1
    return name, values, options, target


def project_lines(path, seen=None):
    """(file, paragraph comment, command) for every command of a project SDC and the files it sources, and
    the values of the variables it sets."""
    seen = seen if seen is not None else set()
    path = Path(path).resolve()
    if path in seen:
        return [], {}
    seen.add(path)
    text = path.read_text()
    lines, variables = [], {}
    comment, in_paragraph = [], False
    raw = text.splitlines()
    joined = dict(commands(text))
    for number_, line in enumerate(raw, 1):
        stripped = line.strip()
        if not stripped:
            comment, in_paragraph = [], False
            continue
        if stripped.startswith("#"):
            if not in_paragraph:
                comment.append(stripped.lstrip("#").strip())
            continue
        in_paragraph = True
        command = joined.get(number_)
        if command is None:
            continue
        match = re.match(r"source\s+\[file join \[file dirname \[info script\]\] (\S+)\]", command)
        if match:
            more, more_variables = project_lines(path.parent / match.group(1), seen)
            lines += more
            variables.update(more_variables)
            continue
        match = re.match(r"set\s+(\w+)\s+(\S+)$", command)
        if match:
            variables[match.group(1)] = (match.group(2), " ".join(comment), command)
        lines.append((path.name, " ".join(comment), command))
    return lines, variables


def matches(patterns, names):
    """Whether every name matches one of the SDC patterns, whose brackets are bus indices."""
    patterns = ["".join({"[": "[[]", "]": "[]]"}.get(char, char) for char in pattern) for pattern in patterns]
    return all(any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) for name in names)


def exception_key(command):
    name, values, options, target = parse(command)
    flags = tuple(sorted(option for option, argument in options if option in FLAGS))
    ends = {}
    for option, argument in options:
        if option in ("-from", "-to", "-through"):
            ends.setdefault(option, []).extend(name_ for kind, name_ in objects(argument))
    if name == "set_case_analysis":
        ends["-on"] = [name_ for word in target for kind, name_ in objects(word)]
    return name, flags, ends, values


def reason_for(command, project, variables):
    """Line number and comment of the project paragraph that sets this exception."""
    name, flags, ends, values = exception_key(command)
    reasons, first = [], None
    for index, (file_name, comment, line) in enumerate(project):
        if not line.startswith(name):
            continue
        other_name, other_flags, other_ends, other_values = exception_key(line)
        if other_flags != flags or set(other_ends) != set(ends):
            continue
        # the project names a group of ports that this file may have split or joined
        if not all(any(matches(other_ends[side], [item]) for item in ends[side]) for side in ends if side != "-from"):
            continue
        if "-from" in ends and not any(matches(other_ends["-from"], [item]) for item in ends["-from"]):
            continue
        # a value set through a variable takes the reason and place of the line that sets the variable
        value = other_values[0] if other_values else ""
        if value.startswith("$") and value[1:] in variables:
            setting, comment, setter = variables[value[1:]]
            if values and setting != values[0]:
                continue
            index = [text for file_name_, note, text in project].index(setter)
        if comment and comment not in reasons:
            reasons.append(comment)
            first = index if first is None else min(first, index)
    if not reasons:
        raise Failure(f"no reason in the project's constraints for: {command}")
    return first, "; ".join(reasons)


def delay_place(command, side, value, port, project):
    """Line number and comment of the project's port delay that sets this port, if one can be told."""
    fallback = None
    for index, (file_name, comment, line) in enumerate(project):
        parts = words(line)
        if parts[0] != command or (side not in parts and ("-max" in parts or "-min" in parts)):
            continue
        port_words = [word for word in parts[1:] if word.startswith("[get_ports") or word.startswith("$")]
        patterns = [name for word in port_words if word.startswith("[get_ports") and "$" not in word
                    for kind, name in objects(word)]
        if patterns and matches(patterns, [port]):
            return index, comment
        literal = [word for word in parts[1:] if re.match(r"^-?[0-9.]+$", word)]
        if fallback is None and not patterns and literal and float(literal[0]) == float(value):
            fallback = (index, comment)
    return fallback or (len(project), "")


def compact(names, ports):
    """Port names with every bit of a bus shown as BUS[*]."""
    buses = {}
    for port in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), set()).add(port)
    given = set(names)
    result, done = [], set()
    first = {}
    for position, name in enumerate(names):
        first.setdefault(re.sub(r"\[\d+\]$", "", name), position)

    def natural(name):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        return (first[match.group(1)], int(match.group(2))) if match else (first[name], 0)

    for name in sorted(names, key=natural):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match and buses[match.group(1)] <= given:
            if match.group(1) not in done:
                result.append(f"{match.group(1)}[*]")
                done.add(match.group(1))
            continue
        result.append(name)
    return result


def port_word(names, ports):
    return "[get_ports {" + " ".join(compact(names, ports)) + "}]"


def exception_text(command, ports):
    command_name, values, options, target = parse(command)
    text = command_name
    if command_name == "set_case_analysis":
        text += "".join(f" {value}" for value in values)
    for option, argument in options:
        if argument is not None and option in ("-from", "-to", "-through"):
            found = objects(argument)
            kinds = {kind for kind, name in found}
            if len(kinds) != 1:
                raise Failure(f"mixed objects in {command}")
            names = [name for kind, name in found]
            argument = f"[get_{kinds.pop()} {{{' '.join(compact(names, ports))}}}]"
        text += f" {option}" + (f" {argument}" if argument is not None else "")
    if command_name != "set_case_analysis":
        text += "".join(f" {number(value)}" for value in values)
    for word in target:
        found = objects(word)
        text += f" [get_{found[0][0]} {{{' '.join(name for kind, name in found)}}}]"
    return text


def folded(text, width=116):
    """A command over several lines, broken between words and inside long object lists."""
    lines, line = [], ""
    units = []
    for word in words(text):
        if units and units[-1] in TAKES_ARGUMENT:
            units[-1] += " " + word
        else:
            units.append(word)
    for word in units:
        pieces = [word]
        if len(word) > width - 4 and "{" in word:
            head, names = word.split("{", 1)
            names, tail = names.rsplit("}", 1)
            pieces, piece = [], head + "{"
            for name in names.split():
                if len(piece) + len(name) + 1 > width - 6 and not piece.endswith("{"):
                    pieces.append(piece)
                    piece = name
                else:
                    piece += ("" if piece.endswith("{") else " ") + name
            pieces.append(piece + "}" + tail)
        for piece in pieces:
            joined = f"{line} {piece}" if line else piece
            if line and len(joined) > width - 2:
                lines.append(line + " \\")
                line = "  " + piece
            else:
                line = joined
    lines.append(line)
    return lines


def comment(text):
    return textwrap.wrap(text, width=116, initial_indent="# ", subsequent_indent="# ")


def explained(commands_, project, variables, ports):
    """Exceptions in the order of the project's, under the reason of each paragraph."""
    lines, previous = [], None
    placed = sorted((reason_for(command, project, variables), exception_text(command, ports))
                    for command in commands_)
    for (index, reason), text in placed:
        if reason != previous:
            if previous is not None:
                lines.append("")
            lines += comment(reason)
            previous = reason
        lines += folded(text)
    return lines + [""] if lines else []


def write(arguments):
    raw = Path(arguments.raw).read_text()
    ports, references = [], {}
    for line in Path(arguments.facts).read_text().splitlines():
        fields = line.split()
        if fields[0] == "port":
            ports.append(fields[1])
        elif fields[0] == "reference":
            pin, clock, corner, early, late = fields[1:]
            references.setdefault(pin, (clock, {}))[1][corner] = (float(early) + float(late)) / 2
    project, variables = project_lines(arguments.source)
    order = {port: index for index, port in enumerate(ports)}

    clocks, cases, derates, environment, delays, exceptions = [], [], [], {}, {}, []
    for start, command in commands(raw):
        name = words(command)[0]
        if name in ("current_design",):
            continue
        if name in CLOCKS:
            clocks.append(command)
        elif name in DERATES:
            if command not in derates:
                derates.append(command)
        elif name in ENVIRONMENT:
            command_name, values, options, target = parse(command)
            options = [(option, number(argument) if re.match(r"^-?[0-9.]+$", argument or "") else
                        argument.strip("{}") if argument else argument) for option, argument in options
                       if not (option.startswith("-input_transition") and float(argument) == 0)]
            key = (command_name, tuple(number(value) for value in values), tuple(options))
            environment.setdefault(key, []).extend(name_ for word in target for kind, name_ in objects(word))
        elif name in DELAYS:
            command_name, values, options, target = parse(command)
            edges = [option for option, argument in options if option in ("-rise", "-fall")]
            options = tuple(option for option in options if option[0] not in ("-rise", "-fall"))
            for word in target:
                for kind, port in objects(word):
                    entry = delays.setdefault((command_name, options), {}).setdefault(port, {})
                    for edge in edges or ["-rise", "-fall"]:
                        entry[edge] = number(values[0])
        elif name == "set_case_analysis":
            cases.append(command)
        elif name in EXCEPTIONS:
            exceptions.append(command)
        else:
            raise Failure(f"no place in the hand-off constraints for: {command}")

    out = ["set_units -time ps -capacitance fF", ""]

    out.append("# clocks")
    for command in clocks:
        command_name, values, options, target = parse(command)
        text = command_name
        for option, argument in options:
            if option == "-period":
                argument = number(argument)
            text += f" {option}" + (f" {argument}" if argument is not None else "")
        for value in values:
            text += f" {number(value)}" if re.match(r"^-?[0-9.]+$", value) else f" {value}"
        for word in target:
            text += " [get_" + objects(word)[0][0] + " {" + " ".join(name_ for kind, name_ in objects(word)) + "}]"
        out.append(text)
    out.append("")

    out += explained(cases, project, variables, ports)

    out.append("# on-chip variation")
    for command in derates:
        out.append(re.sub(r"(\d+\.\d+)", lambda match: number(match.group(1)), command))
    out.append("")

    out.append("# drivers and loads")
    for (command_name, values, options), names in environment.items():
        names = sorted(set(names), key=lambda port: order.get(port, len(order)))
        text = command_name + "".join(f" {option}" + (f" {argument}" if argument is not None else "")
                                      for option, argument in options)
        text += "".join(f" {value}" for value in values)
        out += folded(f"{text} {port_word(names, ports)}")
    out.append("")

    # port delays, by clock and reference pin, then as the project's port delays stand
    grouped = {}
    for (command_name, options), by_port in delays.items():
        side = "-max" if ("-max", None) in options else "-min"
        for port, edges in by_port.items():
            if edges.get("-rise") == edges.get("-fall"):
                variants = [((), edges["-rise"])]
            else:
                variants = [((edge,), value) for edge, value in sorted(edges.items())]
            for edge, value in variants:
                place = delay_place(command_name, side, value, port, project)
                grouped.setdefault((place, command_name, options, edge, value), []).append(port)
    by_reference = {}
    for key, names in grouped.items():
        place, command_name, options, edge, value = key
        clock = next((objects(argument)[0][1] for option, argument in options if option == "-clock"), "")
        reference = next((objects(argument)[0][1] for option, argument in options if option == "-reference_pin"), "")
        by_reference.setdefault((clock, reference), []).append((key, names))
    for (clock, reference), groups in sorted(by_reference.items(), key=lambda item: (item[0][0], item[0][1] == "")):
        if reference:
            if reference not in references:
                raise Failure(f"no clock arrival recorded for the reference pin {reference}")
            arrival = references[reference][1]
            figures = [f"{arrival[corner]:.1f} ps at {corner}" for corner in ("SS", "TT", "FF") if corner in arrival]
            out += comment(f"port delays on {clock} count from the clock arrival at the register that the delays below name, the one "
                           f"nearest the mean arrival of all registers at every corner: {', '.join(figures[:-1])} and "
                           f"{figures[-1]} after the {clock} pin, midway between early and late")
        else:
            out.append(f"# port delays on {clock} count from the clock edge at its pin")
        previous = None
        for key, names in sorted(groups, key=lambda group: (group[0][0][0], group[0][1], order.get(group[1][0], 0))):
            (index, label), command_name, options, edge, value = key
            names = sorted(names, key=lambda port: order.get(port, len(order)))
            text = f"{command_name} {value}"
            for option, argument in options:
                if option == "-clock":
                    argument = objects(argument)[0][1]
                elif option == "-reference_pin":
                    argument = "[get_pins {" + objects(argument)[0][1] + "}]"
                text += f" {option}" + (f" {argument}" if argument is not None else "")
            text += "".join(f" {flag}" for flag in edge)
            if label != previous:
                out += comment(label) if label else ["# other ports"]
                previous = label
            out += folded(f"{text} {port_word(names, ports)}")
        out.append("")

    out += explained(exceptions, project, variables, ports)

    Path(arguments.output).write_text("\n".join(out).rstrip() + "\n")


def read_slack(path):
    with open(path, newline="") as handle:
        return {(row["check"], row["corner"], row["item"]): row["slack_ps"] for row in csv.DictReader(handle)}


def compare(arguments):
    project, handoff = read_slack(arguments.project), read_slack(arguments.handoff)
    misses, largest = [], 0.0
    for key in sorted(set(project) | set(handoff)):
        mine, theirs = project.get(key), handoff.get(key)
        if mine not in (None, "-") and theirs not in (None, "-"):
            largest = max(largest, abs(float(mine) - float(theirs)))
        if mine is None or theirs is None:
            misses.append(f"{' '.join(key)}: only in the {'hand-off' if mine is None else 'project'} run")
        elif "-" in (mine, theirs):
            if mine != theirs:
                misses.append(f"{' '.join(key)}: project {mine}, hand-off {theirs}")
        elif abs(float(mine) - float(theirs)) > arguments.tolerance:
            misses.append(f"{' '.join(key)}: project {mine} ps, hand-off {theirs} ps")
    for check, corner in (("setup", "SS"), ("hold", "FF"), ("setup", "TT"), ("hold", "TT"), ("setup", "FF"),
                          ("hold", "SS")):
        key = (check, corner, "design")
        if key in project and key in handoff:
            print(f"handoff_sdc: {arguments.label} {check} {corner}: project {project[key]} ps, "
                  f"hand-off {handoff[key]} ps")
    for miss in misses[:20]:
        print(f"handoff_sdc: FAIL {arguments.label} {miss}")
    if len(misses) > 20:
        print(f"handoff_sdc: FAIL {arguments.label} and {len(misses) - 20} more")
    compared = len(set(project) & set(handoff))
    print(f"handoff_sdc: {arguments.label} {compared - len(misses)} of {compared} slacks within "
          f"{arguments.tolerance} ps, largest difference {largest:.2f} ps")
    return 1 if misses or not compared else 0


def main():
    parser = argparse.ArgumentParser()
    commands_ = parser.add_subparsers(dest="command", required=True)
    writer = commands_.add_parser("write")
    writer.add_argument("--raw", required=True)
    writer.add_argument("--facts", required=True)
    writer.add_argument("--source", required=True)
    writer.add_argument("-o", "--output", required=True)
    checker = commands_.add_parser("compare")
    checker.add_argument("--project", required=True)
    checker.add_argument("--handoff", required=True)
    checker.add_argument("--label", required=True)
    checker.add_argument("--tolerance", type=float, default=1.0)
    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            write(arguments)
            return 0
        return compare(arguments)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"handoff_sdc: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
