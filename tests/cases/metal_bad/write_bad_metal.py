#!/usr/bin/env python3
# writes a final top DEF that the spare check must reject: write_bad_metal.py FINAL.def OUT.def
import re
import sys
from pathlib import Path

# one input of a spare NAND2 taken off its tie net onto the reset port's net, as a fix would take it;
# the wiring stays as it was, since the check reads connections alone
SPARE = "spare_g40_nand2_0"
PIN = "A"
NET = "rst_n"

text = Path(sys.argv[1]).read_text()
head, rest = text.split("\nNETS ", 1)
body, tail = rest.split("\nEND NETS", 1)

terminal = f"( {SPARE} {PIN} )"
tie = re.search(rf"^\s*- (spare_g\d+_(?:zero|one)_\d+) [^;]*?\s{re.escape(terminal)}", body, re.M)
if not tie:
    sys.exit(f"{SPARE} {PIN} is on no spare tie net in {sys.argv[1]}")
body, removed = re.subn(rf"\s{re.escape(terminal)}", "", body)
body, added = re.subn(rf"^(\s*- {NET} \( PIN {NET} \))", rf"\1 {terminal}", body, flags=re.M)
if removed != 1 or added != 1:
    sys.exit(f"{SPARE} {PIN} found {removed} times, net {NET} {added} times in {sys.argv[1]}")
print(f"{SPARE} {PIN} moved from {tie.group(1)} to {NET}")

Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[2]).write_text(head + "\nNETS " + body + "\nEND NETS" + tail)
