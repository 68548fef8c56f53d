#!/usr/bin/env python3
# writes a placed DEF that the spare check must reject: write_bad_spares.py PLACED.def OUT.def
import re
import sys
from pathlib import Path

# every spare XNOR2 and the whole first group go, so that one kind is missing and the cells of the
# first group's bin lie too far from the spares of every other kind
REMOVED = re.compile(r"spare_(g00_\w+|g\d+_xnor2_\d+)")

text = Path(sys.argv[1]).read_text()
head, rest = text.split("\nCOMPONENTS ", 1)
body, tail = rest.split("\nEND COMPONENTS", 1)
entries = [entry for entry in body.split(" ;\n") if not REMOVED.match(entry.strip().lstrip("- "))]
count = len(entries) - 1
components = "\n".join([f"COMPONENTS {count} ;"] + [" ;\n".join(entries[1:])])
tail = re.sub(r" \( " + REMOVED.pattern + r" \w+ \)", "", tail)

Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[2]).write_text(head + "\n" + components + "\nEND COMPONENTS" + tail)
