#!/usr/bin/env python3
"""Cut vias out of nets' wiring in a DEF, and splice the wiring of routed nets from one DEF into another.

usage: def_splice.py cut DEF MANIFEST OUT
       def_splice.py splice DEF ROUTED MANIFEST OUT

MANIFEST is the metal fix's list: 'cut NET VIA X Y' lines name the vias to take out, a 'move FROM TO' line hands the
wiring that is left of net FROM to net TO, and the nets of 'tap', 'new', 'tie' and 'old' lines are taken from ROUTED
whole, pins and wiring, once their pins agree with DEF's.
"""

import re
import shlex
import sys


def fail(text):
    print(f"def_splice: FAIL {text}")
    sys.exit(1)


def read_manifest(path):
    lines = []
    with open(path) as manifest:
        for line in manifest:
            if line.strip():
                lines.append(shlex.split(line.replace("{", '"').replace("}", '"')))
    return lines


def nets_section(text):
    """The text before the NETS section's entries, the entries by name in order, and the text after them."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        fail("no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", body, re.M | re.S):
        name = match.group(1)
        entries[name] = match.group(0)
        order.append(name)
    if len(order) != len(re.findall(r"^\s*- ", body, re.M)):
        fail("a net of the NETS section could not be read")
    return text[:start.end()], entries, order, text[end.start():]


def pins(entry):
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", entry)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def routing(entry):
    """The elements of a net's wiring, each a list of words, and the text ahead of them."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", entry)
    if not match:
        return entry.rstrip().rstrip(";").rstrip(), []
    head = entry[:match.start()].rstrip()
    words = entry[match.start():].rstrip().rstrip(";").split()
    elements = []
    status = words[1]
    current = []
    for word in words[2:]:
        if word == "NEW":
            elements.append(current)
            current = []
        else:
            current.append(word)
    elements.append(current)
    return head, [(status, element) for element in elements]


def write_entry(head, elements):
    if not elements:
        return head + " ;"
    lines = [head]
    for index, (status, element) in enumerate(elements):
        lead = f"+ {status}" if index == 0 else "NEW"
        lines.append(f"      {lead} {' '.join(element)}")
    return "\n".join(lines) + " ;"


def cut(def_path, manifest_path, out_path):
    text = open(def_path).read()
    before, entries, order, after = nets_section(text)
    count = 0
    for line in read_manifest(manifest_path):
        if line[0] != "cut":
            continue
        net, via, x, y = line[1:5]
        if net not in entries:
            fail(f"no net {net}")
        head, elements = routing(entries[net])
        kept = [(status, element) for status, element in elements
                if not (element[-1] == via and element[1:5] == ["(", x, y, ")"])]
        if len(kept) != len(elements) - 1:
            fail(f"via {via} at {x} {y} is not on net {net} once")
        entries[net] = "    " + write_entry(head.strip(), kept)
        count += 1
    for line in read_manifest(manifest_path):
        if line[0] != "move":
            continue
        source, target = line[1:3]
        source_head, elements = routing(entries[source])
        target_head, target_elements = routing(entries[target])
        if target_elements:
            fail(f"net {target} has wiring already")
        entries[source] = "    " + write_entry(source_head.strip(), [])
        entries[target] = "    " + write_entry(target_head.strip(), elements)
        print(f"def_splice: wiring of {source} moved to {target}")
    with open(out_path, "w") as out:
        out.write(before + "".join(entries[name].rstrip("\n") + "\n" for name in order) + after)
    print(f"def_splice: {count} vias cut")


def splice(def_path, routed_path, manifest_path, out_path):
    text = open(def_path).read()
    before, entries, order, after = nets_section(text)
    routed = nets_section(open(routed_path).read())[1]
    names = [line[1] for line in read_manifest(manifest_path) if line[0] in ("tap", "new", "tie", "old")]
    for name in names:
        if name not in entries or name not in routed:
            fail(f"net {name} is missing from one of the layouts")
        if pins(entries[name]) != pins(routed[name]):
            fail(f"net {name} has other pins in the routed layout")
        entries[name] = routed[name]
    with open(out_path, "w") as out:
        out.write(before + "".join(entries[name].rstrip("\n") + "\n" for name in order) + after)
    print(f"def_splice: {len(names)} nets spliced")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "cut":
        cut(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        print(__doc__)
        sys.exit(2)


if __name__ == "__main__":
    main()
